[tasks]
prove
bad

[options]
mode prove

[engines]
abc pdr

[script]
prove: read_slang asap7_cells.v rxpt_pkg.sv rxpt_clamp.sv rxpt_reset_pipe.sv rxpt_tile_bus.sv rxpt_reg_bus.sv rxpt_power_seq.sv answer_reset.sv --top answer_reset_miter
bad: read_slang -D ANY_PULSE asap7_cells.v rxpt_pkg.sv rxpt_clamp.sv rxpt_reset_pipe.sv rxpt_tile_bus.sv rxpt_reg_bus.sv rxpt_power_seq.sv answer_reset.sv --top answer_reset_miter
prep -top answer_reset_miter
setundef -init -zero

[files]
../../tb/cells/asap7_cells.v
../../build/eco/src/rtl/rxpt_pkg.sv
../../build/eco/src/rtl/rxpt_clamp.sv
../../build/eco/src/rtl/rxpt_reset_pipe.sv
../../build/eco/src/rtl/rxpt_tile_bus.sv
../../build/eco/src/rtl/rxpt_reg_bus.sv
../../build/eco/src/rtl/rxpt_power_seq.sv
answer_reset.sv
