read_db $::env(VERILOG_DB)
write_verilog $::env(VERILOG_FILE)
