# Scan enable tree

# Buffer scan_en in chain order, eight loads a buffer, because the resizer
# takes tens of minutes over one net with 18,000 loads. The chains follow the
# placement, so each group of eight is compact.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set scan_enable [[$block findBTerm scan_en] getNet]
set fanout 8

# Collect the enable pins in chain order
set loads {}
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt]
foreach line [split [read $chain_file] "\n"] {
  set name [lindex [split $line " "] 2]
  if {$name eq ""} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst != "NULL" && [$inst findITerm SCE] != "NULL"} {
    lappend loads [$inst findITerm SCE]
  }
}
close $chain_file

# Drive each group of loads from a buffer at their centre, level by level
set level 0
set buffers 0
while {[llength $loads] > $fanout} {
  set drivers {}
  for {set start 0} {$start < [llength $loads]} {incr start $fanout} {
    set group [lrange $loads $start [expr {$start + $fanout - 1}]]
    set name "scan_enable_${level}_[expr {$start / $fanout}]"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block "${name}_out"]
    [$buffer findITerm X] connect $net
    set x 0
    set y 0
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
      lassign [[$iterm getInst] getLocation] load_x load_y
      incr x $load_x
      incr y $load_y
    }
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend drivers [$buffer findITerm A]
    incr buffers
  }
  set loads $drivers
  incr level
}
foreach iterm $loads {
  $iterm connect $scan_enable
}
utl::info FLW 69 "Buffered scan_en with $buffers buffers in $level levels"
