tme_pkg.sv
tme_slice_pkg.sv
tme_sram_64x256.sv
tme_sram_256x32.sv
tme_clock_gate.sv
tme_clock_mux.sv
tme_reset_sync.sv
tme_sync.sv
tme_cdc_event.sv
tme_cdc_handshake.sv
tme_crc32c.sv
tme_ingest.sv
tme_dispatch.sv
tme_bus_join.sv
tme_retire.sv
tme_compress_fifo.sv
tme_compress_match.sv
tme_compress_pack.sv
tme_compress.sv
tme_page_buffer.sv
tme_store_port.sv
tme_free_list.sv
tme_regs.sv
tme_top.sv
