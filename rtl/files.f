rtl/dls_sram.sv
rtl/dls_clock_gate.sv
rtl/dls_sync.sv
rtl/dls_reset_sync.sv
rtl/dls_regs.sv
rtl/dls_ring_node.sv
rtl/dls_recip.sv
rtl/dls_cand_list.sv
rtl/dls_lane.sv
rtl/dls_grant.sv
rtl/dls_slot_ctrl.sv
rtl/dls_ingest.sv
rtl/dls_thr_update.sv
rtl/dls_sequencer.sv
rtl/enfield_dls.sv
