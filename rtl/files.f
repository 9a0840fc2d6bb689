rtl/bpe_clock_gate.sv
rtl/bpe_sync.sv
rtl/bpe_reset_sync.sv
rtl/bpe_table_ram.sv
rtl/bpe_hist_ram.sv
rtl/bpe_bist_port.sv
rtl/bpe_mul16.sv
rtl/bpe_lane.sv
rtl/bpe_divider.sv
rtl/bpe_result_fifo.sv
rtl/bpe_peak.sv
rtl/bpe_ring.sv
rtl/bpe_ring_core.sv
rtl/bpe_mbist.sv
rtl/bpe_passthrough.sv
rtl/bpe_ingress.sv
rtl/bpe_geometry.sv
rtl/bpe_dispatch.sv
rtl/bpe_control.sv
rtl/bpe.sv
