set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC)
foreach lib $::env(FAST_LIBS) {
  read_liberty $lib
}
set slow_libs [lmap lib [get_libs {*_SS_* fakeram*}] {get_name $lib}]
set fast_libs [lmap lib [get_libs {*_FF_* fakeram*}] {get_name $lib}]
define_scene slow -mode func -liberty $slow_libs
define_scene fast -mode func -liberty $fast_libs
define_scene shift_slow -mode shift -liberty $slow_libs
define_scene shift_fast -mode shift -liberty $fast_libs
foreach mode {func shift} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func

# OpenSTA times no path through a preset or clear arc unless this is set, so the reset ports' paths through their
# synchronisers are left untimed where a layout does not ask for them.
if {[info exists ::env(TIMING_CLEAR_ARCS)] && $::env(TIMING_CLEAR_ARCS) eq "1"} {
  set sta_preset_clear_arcs_enabled 1
}
