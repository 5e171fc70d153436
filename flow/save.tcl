# Save a stage

write_db $stage_dir/$top.odb
write_def $stage_dir/$top.def
write_verilog $stage_dir/$top.v
puts "[file tail $stage_dir]: saved $stage_dir/$top.odb"
