tme_pkg.sv
tme_slice_pkg.sv
tme_sram_256x128.sv
tme_sram_64x256.sv
tme_clock_gate.sv
tme_slice_bucket.sv
tme_slice_slots.sv
tme_slice_staging.sv
tme_slice_verify.sv
tme_slice.sv
