# Registers that synthesis may not put behind an inferred clock gate, found on the netlist synthesised without gating
# - every register that captures from a functional input port or launches to a functional output port, through logic
#   alone, so that the port budgets keep the registers that the tree balances against the mean arrival
# - every register of the listed modules: the register-port crossing and the synchronisers
# The list holds register names without their bit index and the suffix that synthesis adds, one a line, sorted.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $::env(KIT_DIR)/tech_m7.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram_256x64 fakeram7_64x256} {
  read_lef $platform_dir/lef/$lef.lef
}
set lib_dir $platform_dir/lib/NLDM
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_64x256.lib
read_verilog $::env(GATING_REFERENCE)
link_design $::env(DESIGN)
read_sdc $::env(SDC_FILE)

# register name of a flop instance: the name before synthesis' suffix, without the bit index
proc register_name {inst} {
  set name [get_full_name $inst]
  regsub {\$.*$} $name {} name
  regsub {\[[0-9]+\]$} $name {} name
  return $name
}

# flip-flops of the kit; the memories and clock gates are not registers here
proc is_register {inst} {
  set cell [get_lib_cell -of_objects $inst]
  return [expr {$cell ne "" && [regexp {^(DFF|SDF|ASYNC_DFF)} [get_name $cell]]}]
}

proc stops_cone {inst} {
  set cell [get_lib_cell -of_objects $inst]
  return [expr {[regexp {^(fakeram|ICG|DHL|DLL)} [get_name $cell]]}]
}

set names [dict create]
set by_port [dict create]
set functional_inputs {xbar_strobe xbar_slot* dmd_valid dmd_data* csr_req csr_we csr_addr* csr_wdata*}
set functional_outputs {xbar_cfg* xbar_cfg_valid dmd_ready csr_ack csr_err csr_rdata*}

# cells of a cone through logic alone, forward from a port to the pins of registers and macros, or backward
proc cone_registers {port direction} {
  set found {}
  set net [get_nets -quiet [string map {[ \[ ] \]} [get_full_name $port]]]
  if {$net eq ""} {
    puts "FAIL gating_except: no net on port [get_full_name $port]"
    exit 1
  }
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "" || [dict exists $seen [get_full_name $net]]} {
      continue
    }
    dict set seen [get_full_name $net] 1
    set wanted [expr {$direction eq "forward" ? "input" : "output"}]
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] ne $wanted} {
        continue
      }
      set inst [get_cells -of_objects $pin]
      set cell [get_lib_cell -of_objects $inst]
      if {$cell eq ""} {
        continue
      }
      if {[is_register $inst]} {
        lappend found $inst
        continue
      }
      if {[stops_cone $inst]} {
        continue
      }
      set other [expr {$direction eq "forward" ? "output" : "input"}]
      foreach next [get_pins -of_objects $inst] {
        if {[get_property $next direction] eq $other} {
          lappend pending [get_nets -of_objects $next]
        }
      }
    }
  }
  return $found
}

foreach pattern $functional_inputs {
  foreach port [get_ports $pattern] {
    foreach inst [cone_registers $port forward] {
      dict set names [register_name $inst] port
      dict set by_port [get_full_name $port] 1
    }
  }
}
foreach pattern $functional_outputs {
  foreach port [get_ports $pattern] {
    foreach inst [cone_registers $port backward] {
      dict set names [register_name $inst] port
      dict set by_port [get_full_name $port] 1
    }
  }
}
set port_count [dict size $names]

foreach module $::env(GATING_EXCEPT_MODULES) {
  set found 0
  foreach inst [get_cells -hierarchical "${module}.*"] {
    if {[is_register $inst]} {
      dict set names [register_name $inst] module
      incr found
    }
  }
  if {!$found} {
    puts "FAIL gating_except: no register in $module"
    exit 1
  }
}

# every functional port but the constant-free test ports reaches a register
foreach pattern [concat $functional_inputs $functional_outputs] {
  foreach port [get_ports $pattern] {
    if {![dict exists $by_port [get_full_name $port]]} {
      puts "gating_except: [get_full_name $port] reaches no register through logic"
    }
  }
}

set channel [open $::env(RESULT_LIST) w]
foreach name [lsort [dict keys $names]] {
  puts $channel $name
}
close $channel
puts "gating_except: [dict size $names] registers, $port_count on port paths"
