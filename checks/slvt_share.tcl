# Share of SLVT cells among the placed standard cells of an ASAP7 layout

proc fail { message } {
  puts "SLVT SHARE FAIL: $message"
  exit 1
}

lassign $argv def_path limit
if { $def_path eq "" } {
  fail "usage: slvt_share.tcl LAYOUT.def \[LIMIT_PERCENT\]"
}
if { $limit eq "" } {
  set limit 25.0
}
if { [catch { open $def_path } file] } {
  fail "cannot read $def_path"
}

# Components
# Each component starts on a line "- NAME MASTER", with its placement on the same line
# or a later one, up to the closing semicolon.
set declared -1
set components {}
set inside 0
while { [gets $file line] >= 0 } {
  if { [regexp {^\s*COMPONENTS\s+(\d+)\s*;} $line -> declared] } {
    set inside 1
    continue
  }
  if { !$inside } {
    continue
  }
  if { [regexp {^\s*END\s+COMPONENTS} $line] } {
    break
  }
  if { [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master] } {
    lappend components [list $master ""]
  }
  if { [llength $components] > 0 && [regexp {\+\s+(PLACED|FIXED|COVER|UNPLACED)} $line -> status] } {
    lset components end 1 $status
  }
}
close $file
if { $declared < 0 } {
  fail "no COMPONENTS section in $def_path"
}
if { [llength $components] != $declared } {
  fail "read [llength $components] components, the header declares $declared"
}

# Count
# Fill, tap and decap cells are left out.
set physical 0
set unplaced 0
set cells 0
set flavours [dict create R 0 L 0 SL 0]
set unknown {}
foreach component $components {
  lassign $component master status
  if { [regexp {^(FILLER|TAPCELL|DECAP)} $master] } {
    incr physical
    continue
  }
  if { $status ni {PLACED FIXED COVER} } {
    incr unplaced
    continue
  }
  incr cells
  if { [regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour] } {
    dict incr flavours $flavour
  } else {
    lappend unknown $master
  }
}
if { [llength $unknown] > 0 } {
  fail "[llength $unknown] cells of no ASAP7 threshold flavour, such as [lindex [lsort -unique $unknown] 0]"
}
if { $cells == 0 } {
  fail "no placed standard cells in $def_path"
}

set share [expr { 100.0 * [dict get $flavours SL] / $cells }]
puts [format "Cells: %d placed (RVT %d, LVT %d, SLVT %d); %d fill, tap and decap cells and %d unplaced cells left out" \
        $cells [dict get $flavours R] [dict get $flavours L] [dict get $flavours SL] $physical $unplaced]
if { $share > $limit } {
  puts [format "SLVT SHARE FAIL: %.1f%% of cells are SLVT, above %.1f%%" $share $limit]
  exit 1
}
puts [format "SLVT SHARE PASS: %.1f%% of cells are SLVT, at most %.1f%%" $share $limit]
