set platform_dir $::env(FLOW_HOME)/platforms/asap7

read_lef $::env(KIT_DIR)/tech_m7.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeram7_64x256.lef

proc require_file {check path} {
  if {![file isfile $path]} {
    puts "FAIL $check: missing $path"
    exit 1
  }
}
