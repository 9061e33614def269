// ----------------------------------------------------------------------------
// design.f    Slice sources, with the units the proof cuts
// ----------------------------------------------------------------------------

--top oeiras_xsf
--blackboxed-module xsf_data_stage
--blackboxed-module xsf_meta_stage
--blackboxed-module xsf_sram_64x256
--blackboxed-module xsf_sram_256x64
--blackboxed-module xsf_aes_engine
--blackboxed-module xsf_key_expander
--blackboxed-module xsf_tweak
--blackboxed-module xsf_clock_gate
--blackboxed-module xsf_mbist
--blackboxed-module xsf_tap
xsf_pkg.sv
oeiras_xsf.sv
xsf_aes_engine.sv
xsf_cipher.sv
xsf_clock_gate.sv
xsf_data_stage.sv
xsf_egress.sv
xsf_ingress.sv
xsf_key_expander.sv
xsf_mbist.sv
xsf_meta_stage.sv
xsf_sbox.sv
xsf_sram_256x64.sv
xsf_sram_64x256.sv
xsf_sync.sv
xsf_tap.sv
xsf_tweak.sv
asap7_cells.sv
fakeram_256x64.sv
fakeram7_64x256.sv
