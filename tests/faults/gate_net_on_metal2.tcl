# Deliberate fault: a clock net into gates that drive buffers rerouted as one Metal2 run.
set source_db [expr {[info exists ::env(FAULT_INPUT)] ? $::env(FAULT_INPUT) : "build/louth_beq/results/ihp-sg13g2/louth_beq/eco/6_final.odb"}]
set target_db [expr {[info exists ::env(FAULT_OUTPUT)] ? $::env(FAULT_OUTPUT) : $source_db}]
read_db $source_db

proc gate_load {iterm} {
  return [expr {[$iterm isInputSignal] && [string match *lgcp* [[[$iterm getInst] getMaster] getName]]}]
}

# A net whose loads are clock gates only, one of which drives a buffer
set chosen ""
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {![llength $loads] || [llength [lmap iterm $loads {expr {[gate_load $iterm] ? [continue] : $iterm}}]]} {
    continue
  }
  foreach iterm $loads {
    foreach output [[$iterm getInst] getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach below [[$output getNet] getITerms] {
        if {[$below isInputSignal] && [string match sg13g2_buf_* [[[$below getInst] getMaster] getName]]} {
          set chosen $net
        }
      }
    }
  }
  if {$chosen ne ""} {
    break
  }
}
if {$chosen eq ""} {
  error "fault: no clock net feeds only gates that drive buffers"
}

# 200 um of Metal2, 20 um clear of the driver
set driver [lindex [lmap iterm [$chosen getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
set box [$driver getBBox]
set die [[ord::get_db_block] getDieArea]
set y [expr {[$box yCenter] + ([$box yCenter] > [$die yCenter] ? -20000 : 20000)}]
set from [$box xCenter]
set to [expr {$from + ($from > [$die xCenter] ? -200000 : 200000)}]
odb::dbWire_destroy [$chosen getWire]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $chosen]
$encoder newPath [[[ord::get_db] getTech] findLayer Metal2] ROUTED
$encoder addPoint $from $y
$encoder addPoint $to $y
$encoder end
puts "fault: [$chosen getName] into [llength [lmap iterm [$chosen getITerms] {expr {[gate_load $iterm] ? 1 : [continue]}}]]\
  clock gates rerouted on Metal2 at y [expr {$y / 1000.0}] um"

write_db $target_db
