source [file join [file dirname [info script]] layout_views.tcl]

require_file slvt_share_pct $::env(FINAL_DEF)
read_def $::env(FINAL_DEF)

# standard cells by threshold
# Taps (class CORE WELLTAP), fill and decap cells (class CORE SPACER) and the macros are left out. Tie cells count.
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {BLOCK CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  if {![string match CORE* [$master getType]]} {
    puts "FAIL slvt_share_pct: [$inst getName] is of master type [$master getType]"
    exit 1
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
if {$cells == 0} {
  puts "FAIL slvt_share_pct: no standard cells in $::env(FINAL_DEF)"
  exit 1
}

set limit $::env(SLVT_LIMIT)
set share [expr {100.0 * $slvt / $cells}]
puts "slvt: $slvt SLVT cells of $cells standard cells in $::env(FINAL_DEF)"
puts "FIGURE slvt_cells $slvt"
puts "PASS slvt_cells"
puts "FIGURE standard_cells $cells"
puts "PASS standard_cells"
puts [format "FIGURE slvt_share_pct %.2f" $share]
puts "LIMIT slvt_share_pct <=$limit"
if {$share > $limit} {
  puts [format "FAIL slvt_share_pct: %.2f %% of the standard cells are SLVT, over %s %%" $share $limit]
  exit 1
}
puts "PASS slvt_share_pct"
