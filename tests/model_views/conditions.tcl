# Test input of tests/model_views/run.py: rst_n's setup slack with test_mode held at 0, at 1, and free
read_liberty tests/model_views/conditions.lib
read_verilog tests/model_views/conditions.v
link_design wrapper
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay 600 -clock clk [get_ports rst_n]
foreach value {0 1} {
  set_case_analysis $value [get_ports test_mode]
  puts "SLACK test_mode=$value [format %.1f [get_property [get_ports rst_n] slack_max]]"
}
unset_case_analysis [get_ports test_mode]
puts "SLACK test_mode=free [format %.1f [get_property [get_ports rst_n] slack_max]]"
