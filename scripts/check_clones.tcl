# Register load and synchronizer copy check

source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
source $flow_dir/clone.tcl
set database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : "$results_dir/9_final.odb"}]
set limit [expr {[info exists ::env(CLONE_LIMIT)] ? $::env(CLONE_LIMIT) : $clone(max_loads)}]
set report_file $reports_dir/clones.rpt
set failures {}

puts "check_clones: reading $database and $report_file"
if {![file readable $database] || ![file readable $report_file]} {
  puts "CHECK_CLONES FAIL: cannot read $database or $report_file"
  exit 1
}
read_db $database
set block [ord::get_db_block]

# Read the registers that the clone list names, copied and kept single
set listed {}
set kept {}
set channel [open $report_file r]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^(\S+)\s+[0-9]+\s+[0-9]+\s+[0-9]+\s} $line -> name]} {
    dict set listed $name 1
  } elseif {[regexp {^(\S+)\s+[0-9]+\s+exempt\s} $line -> name]} {
    dict set kept $name 1
  }
}
close $channel

# Count every register's loads through buffers and inverters
set registers 0
set largest 0
foreach inst [$block getInsts] {
  if {![is_register $inst]} {
    continue
  }
  incr registers
  set name [string map {\\ {}} [$inst getName]]
  set loads [register_loads $inst]
  if {![is_exempt $inst]} {
    set largest [expr {max($largest, $loads)}]
    if {$loads > $limit} {
      lappend failures "$name drives $loads loads"
    }
  }
  if {[regexp {^(.*)_clone_[0-9]+$} $name -> original] && ![dict exists $listed $original]} {
    lappend failures "$name is a copy of a register that the clone list leaves out"
  }
}
set present {}
foreach inst [$block getInsts] {
  dict set present [string map {\\ {}} [$inst getName]] 1
}
dict for {name value} $listed {
  if {![dict exists $present $name]} {
    lappend failures "the clone list names $name, which the database lacks"
  }
}

# Each flop that can sample an unsettled level has one instance: the reset synchronizer's
# asynchronous-clear flops and the stages behind them that the settings name, found by their D
# inputs, and every copy of one of them by its name
set stages {}
dict for {name entry} [single_registers] {
  set plain [string map {\\ {}} $name]
  regsub {_clone_[0-9]+$} $plain {} base
  dict lappend stages $base $plain
  dict set reasons $base [lindex $entry 1]
}
foreach inst [$block getInsts] {
  set plain [string map {\\ {}} [$inst getName]]
  if {[regexp {^(.*)_clone_[0-9]+$} $plain -> base] && [dict exists $stages $base] && \
      $plain ni [dict get $stages $base]} {
    dict lappend stages $base $plain
  }
}
if {![dict size $stages]} {
  lappend failures "no reset synchronizer flop found"
}
dict for {base names} $stages {
  puts "check_clones: [llength $names] of $base ([dict get $reasons $base])"
  if {[llength $names] > 1} {
    lappend failures "$base has [llength $names] instances, and a flop that can sample an unsettled level is never copied ([dict get $reasons $base])"
  }
  if {![dict exists $kept $base]} {
    lappend failures "the clone list does not name $base as kept single"
  }
}

foreach failure [lrange $failures 0 19] {
  puts "FAIL $failure"
}
if {[llength $failures] > 20} {
  puts "FAIL and [expr {[llength $failures] - 20}] more"
}
puts "check_clones: $registers registers, [dict size $listed] cloned, [dict size $stages] synchronizer flops, at most $largest loads, limit $limit"
if {[llength $failures]} {
  puts "CHECK_CLONES FAIL"
  exit 1
}
puts "CHECK_CLONES PASS"
