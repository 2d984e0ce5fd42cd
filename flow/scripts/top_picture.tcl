# Cells are coloured by their top-level unit. The GUI's own picture drops cells smaller
# than a pixel, so top_picture.py draws the boxes instead.
proc top_picture {file_name {pixels_per_um 2}} {
  set block [ord::get_db_block]
  set dump [file rootname $file_name].boxes
  set file [open $dump w]
  puts $file "die $::env(TOP_OUTLINE)"
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set kind engine
    } elseif {[$master getType] ne "CORE"} {
      continue
    } else {
      set kind [lindex [split [$inst getName] .] 0]
    }
    set box [$inst getBBox]
    puts $file "$kind [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      puts $file "pin [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
    }
  }
  close $file
  exec $::env(PYTHON_EXE) $::env(XHD_ROOT)/flow/scripts/top_picture.py $dump $file_name $pixels_per_um
}
