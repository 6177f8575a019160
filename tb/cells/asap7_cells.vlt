`verilator_config

// the kit's cell models carry timing checks and notifiers that simulation ignores
lint_off -rule SPECIFYIGN
lint_off -file "*/platforms/asap7/verilog/stdcell/*"
