source [file join [file dirname [info script]] common.tcl]
set level $::env(VIEWS_LEVEL)
set path $::env(VIEWS_LEF)
check::need $path
check::need $::env(VIEWS_DB)

proc open_block {path} {
  set database [odb::dbDatabase_create]
  if {[catch {odb::read_db $database $path} message]} {
    check::fail "$path cannot be read: $message"
  }
  return [[$database getChip] getBlock]
}

# a box in um from an origin: {layer xl yl xh yh}
proc shape {box units x y} {
  return [list [[$box getTechLayer] getName] {*}[lmap value [list \
    [expr {[$box xMin] - $x}] [expr {[$box yMin] - $y}] [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}]] {
    format %.4f [expr {double($value) / $units}]
  }]]
}

# the first shape of each pin of a master, with its use
proc master_pins {master} {
  set units [[[$master getLib] getTech] getDbUnitsPerMicron]
  set pins {}
  foreach term [$master getMTerms] {
    set box [lindex [[lindex [$term getMPins] 0] getGeometry] 0]
    set first [expr {$box eq "" ? "none" : [shape $box $units 0 0]}]
    dict set pins [$term getName] [list [$term getSigType] $first]
  }
  return $pins
}

proc size {master} {
  set units [[[$master getLib] getTech] getDbUnitsPerMicron]
  return [list [format %.4f [expr {double([$master getWidth]) / $units}]] [format %.4f [expr {double([$master getHeight]) / $units}]]]
}

# The abstract is read as the top's flow reads it, after the kit's technology LEF.
read_lef $::env(VIEWS_TECH_LEF)
if {[catch {read_lef $path} message]} {
  check::fail "$path cannot be read: $message"
}
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  check::fail "$path has no macro $level"
}
if {[$master getType] ne "BLOCK"} {
  check::fault "$level is of class [$master getType], not BLOCK"
}
set pins [master_pins $master]

# outline and signal pins against the final database
set final [open_block $::env(VIEWS_DB)]
set units [$final getDbUnitsPerMicron]
set die [$final getDieArea]
set outline [lmap value [list [expr {[$die xMax] - [$die xMin]}] [expr {[$die yMax] - [$die yMin]}]] {
  format %.4f [expr {double($value) / $units}]
}]
if {[size $master] ne $outline} {
  check::fault "$level is [join [size $master] { by }] um, its die [join $outline { by }] um"
}
set signals {}
foreach term [$final getBTerms] {
  if {[$term getSigType] ni {POWER GROUND}} {
    set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
    dict set signals [$term getName] [shape $box $units [$die xMin] [$die yMin]]
  }
}
set signal_pins [dict keys [dict filter $pins script {name entry} { expr {[lindex $entry 0] ni {POWER GROUND}} }]]
check::compare "signal pins" [dict keys $signals] $signal_pins
set moved {}
dict for {name shape} $signals {
  if {[dict exists $pins $name] && [lindex [dict get $pins $name] 1] ne $shape} {
    lappend moved "$name ([lindex [dict get $pins $name] 1] against $shape)"
  }
}
if {[llength $moved]} {
  check::fault "[llength $moved] pins differ from the database's in layer or place, first [lindex $moved 0]"
}
foreach supply {POWER GROUND} {
  if {![llength [dict filter $pins script {name entry} { expr {[lindex $entry 0] eq $supply} }]]} {
    check::fault "$level has no $supply pin"
  }
}
if {![llength [$master getObstructions]]} {
  check::fault "$level has no obstructions"
}

# the engine as the top's database holds it
if {[info exists ::env(VIEWS_TOP_DB)] && $::env(VIEWS_TOP_DB) ne ""} {
  set top [open_block $::env(VIEWS_TOP_DB)]
  set used [[$top getDataBase] findMaster $level]
  if {$used eq "NULL"} {
    check::fail "$::env(VIEWS_TOP_DB) holds no $level"
  }
  if {[size $used] ne [size $master]} {
    check::fault "the top's $level is [join [size $used] { by }] um"
  }
  set used_pins [master_pins $used]
  check::compare "pins of the top's $level" [dict keys $pins] [dict keys $used_pins]
  set differ [lmap {name entry} $pins {
    expr {[dict exists $used_pins $name] && [lindex [dict get $used_pins $name] 1] ne [lindex $entry 1]
      ? "$name ([lindex $entry 1] against [lindex [dict get $used_pins $name] 1])" : [continue]}
  }]
  if {[llength $differ]} {
    check::fault "[llength $differ] pins of the top's $level differ from the LEF in layer or place, first [lindex $differ 0]"
  }
}
check::finish "$level [join [size $master] { by }] um with [dict size $pins] pins, as in [file tail $::env(VIEWS_DB)]"
