# The threshold-voltage swap's procedures (flow/xhd_top/eco_swap_lib.tcl) on the kit's
# cells: the twin steps, and the footprint guard, which must pass for twins and stop a swap
# between cells that differ in size or pins. Run: FLOW_HOME=... openroad -exit -no_init THIS
set root [file normalize [file join [file dirname [info script]] .. ..]]
source $root/flow/xhd_top/eco_swap_lib.tcl
set lef $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set failures 0

proc expect {label want got} {
  global failures
  if {$want eq $got} {
    puts "pass  $label"
  } else {
    puts "FAIL  $label: expected '$want', got '$got'"
    incr failures
  }
}

proc guard {from to} {
  if {[catch {swap_check_twins $from $to} message]} {
    return stopped
  }
  return passed
}

expect "step slower from L" BUFx2_ASAP7_75t_R [swap_step BUFx2_ASAP7_75t_L slower]
expect "step slower from SL" BUFx2_ASAP7_75t_L [swap_step BUFx2_ASAP7_75t_SL slower]
expect "step slower from R" "" [swap_step BUFx2_ASAP7_75t_R slower]
expect "step faster from R" SDFHx1_ASAP7_75t_L [swap_step SDFHx1_ASAP7_75t_R faster]
expect "step faster from SL" "" [swap_step BUFx2_ASAP7_75t_SL faster]
expect "step of a macro" "" [swap_step xhd_engine slower]

expect "guard: BUFx2 L and R" passed [guard BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R]
expect "guard: OA21x2 R and SL" passed [guard OA21x2_ASAP7_75t_R OA21x2_ASAP7_75t_SL]
expect "guard: BUFx12f SL and R" passed [guard BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_R]
# bad inputs, each of which must stop the swap
expect "guard: BUFx2 and BUFx3 (other size)" stopped [guard BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R]
expect "guard: NAND2xp33 and NOR2xp33 (other pins)" stopped [guard NAND2xp33_ASAP7_75t_L NOR2xp33_ASAP7_75t_L]
expect "guard: unknown master" stopped [guard BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_X]

if {$failures} {
  puts "eco_swap_test: $failures failed"
  exit 1
}
puts "eco_swap_test: all passed"
