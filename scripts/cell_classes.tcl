set name cell_classes

proc fail {message} {
  puts "FAIL $::name: $message"
  exit 1
}

foreach key {CELL_CLASSES_DB CELL_CLASSES_OUT} {
  if {![info exists ::env($key)] || $::env($key) eq ""} {
    fail "$key not set"
  }
}
if {![file exists $::env(CELL_CLASSES_DB)]} {
  fail "$::env(CELL_CLASSES_DB) missing"
}
read_db $::env(CELL_CLASSES_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no block in $::env(CELL_CLASSES_DB)"
}

# rules in order, the first match decides: class, rule, test, pattern
# the names are the prefixes that cts and the resizer gave in route-d30, eco4-d30 and r17, and
# those of flow/resize.tcl, flow/scan_stitch.tcl and flow/eco.tcl;
# a prefix that no rule knows fails the check rather than land in a class unseen
set rules {
  macros  block    block   {}
  taps    tap      master  {__tap}
  fill    fill     master  {__fill_}
  decap   decap    master  {__decap_}
  antenna diode    master  {__diode_}
  tie     conb     master  {__(conb|tiehi|tielo)_}
  clock   gate     master  {__s?dlclkp_}
  clock   clkbuf   name    {^clkbuf_}
  clock   clkload  name    {^clkload[0-9]+$}
  clock   delaybuf name    {^delaybuf_[0-9]+_}
  clock   eco      name    {^eco_clock_delay_[0-9]+$}
  clock   eco_buf  name    {^eco_clock_buf_[0-9]+_[0-9]+$}
  clock   net      clock   {}
  repair  place    name    {^place[0-9]+$}
  repair  wire     name    {^wire[0-9]+$}
  repair  slew     name    {^load_slew[0-9]+$}
  repair  cap      name    {^max_cap[0-9]+$}
  repair  input    name    {^input[0-9]+$}
  repair  output   name    {^output[0-9]+$}
  repair  rebuffer name    {^rebuffer[0-9]+$}
  repair  sram     name    {^sram_drive_[0-9]+$}
  repair  eco_sram name    {^eco_sram_input_[0-9]+_[0-9]+$}
  repair  eco_out  name    {^eco_sram_output_[0-9]+_[0-9]+$}
  repair  split    name    {^split[0-9]*$}
  repair  scan     name    {^scan_out_buffer_}
  hold    hold     name    {^hold[0-9]+$}
  hold    delay    master  {__dly(gate|metal)}
  flops   flop     master  {__(s?e?df|dl[rx])[a-z]*_[0-9]+$}
  logic   synth    name    {^_[0-9]+_$}
}
set placed_classes {logic flops clock repair hold antenna tie}
set physical_classes {taps fill decap macros}

# CELL_CLASSES_DROP names classes or rules to leave out, to show the check failing
set dropped [expr {[info exists ::env(CELL_CLASSES_DROP)] ? $::env(CELL_CLASSES_DROP) : ""}]
set active {}
foreach {class rule test pattern} $rules {
  if {$class in $dropped || $rule in $dropped} continue
  lappend active $class $rule $test $pattern
}
if {$dropped ne ""} {
  puts "$name: rules left out: $dropped"
}

# classes
set units [expr {double([$block getDbUnitsPerMicron])}]
set counts {}
set areas {}
set rule_counts {}
foreach {class rule test pattern} $rules {
  dict set counts $class 0
  dict set areas $class 0.0
  dict set rule_counts "$class $rule" 0
}
set unplaced 0
set unclassified 0
set first ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set inst_name [$inst getName]
  set found ""
  foreach {class rule test pattern} $active {
    switch $test {
      block {
        set match [$master isBlock]
      }
      master {
        set match [regexp $pattern $master_name]
      }
      name {
        set match [regexp $pattern $inst_name]
      }
      clock {
        # nets carry the CLOCK type from the tree step on, so before it this finds none
        set match 0
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {[$iterm getIoType] eq "OUTPUT" && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            set match 1
          }
        }
      }
    }
    if {$match} {
      set found $class
      break
    }
  }
  if {$found eq ""} {
    incr unclassified
    if {$first eq ""} {
      set first "$inst_name $master_name"
    }
    continue
  }
  dict incr counts $found
  dict set areas $found [expr {[dict get $areas $found] + [$master getWidth] * [$master getHeight] / $units / $units}]
  dict incr rule_counts "$found $rule"
  if {$found in $placed_classes && ![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unclassified > 0} {
  fail "$unclassified unclassified (first: $first)"
}

# table
set total 0
set total_area 0.0
foreach class $placed_classes {
  incr total [dict get $counts $class]
  set total_area [expr {$total_area + [dict get $areas $class]}]
}
dict set counts total $total
dict set areas total $total_area

set stream [open $::env(CELL_CLASSES_OUT) w]
puts $stream "class\tcount\tarea_um2"
foreach class [concat $placed_classes total $physical_classes] {
  puts $stream [format "%s\t%d\t%.1f" $class [dict get $counts $class] [dict get $areas $class]]
}
close $stream

if {$unplaced > 0} {
  puts "PASS $name: $total placed cells ($unplaced of them not yet placed)"
} else {
  puts "PASS $name: $total placed cells"
}
puts [format "%-8s %8s %12s %7s" class count area_um2 share]
foreach class [concat $placed_classes total] {
  set count [dict get $counts $class]
  set share [expr {$total > 0 ? 100.0 * $count / $total : 0}]
  puts [format "%-8s %8d %12.1f %6.1f%%" $class $count [dict get $areas $class] $share]
}
puts "physical only, not in the total"
foreach class $physical_classes {
  puts [format "%-8s %8d %12.1f" $class [dict get $counts $class] [dict get $areas $class]]
}
puts "by rule"
foreach {class rule test pattern} $active {
  set count [dict get $rule_counts "$class $rule"]
  if {$count > 0} {
    puts [format "%-8s %-9s %8d" $class $rule $count]
  }
}
