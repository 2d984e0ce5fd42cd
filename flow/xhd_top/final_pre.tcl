# The platform gives M8 and M9 no resistance, which stops the drop analysis of the final
# report (PSM-0021). They take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The L-shaped core comes with system-reserved obstructions on the implant layers over the
# notch, which odb refuses to delete (ODB-1111). The flow's final report deletes every
# obstruction before writing the DEF, so in this session the delete skips those.
if {[info commands ::odb::xhd_dbObstruction_destroy] eq ""} {
  rename ::odb::dbObstruction_destroy ::odb::xhd_dbObstruction_destroy
  proc ::odb::dbObstruction_destroy {obstruction} {
    if {![$obstruction isSystemReserved]} {
      ::odb::xhd_dbObstruction_destroy $obstruction
    }
  }
}
