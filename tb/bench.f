rtl/udr_pkg.sv
rtl/udr_apb.sv
rtl/udr_cdc_rx.sv
rtl/udr_cdc_tx.sv
rtl/udr_dispatch.sv
rtl/udr_merge.sv
rtl/udr_merge_buffer.sv
rtl/udr_merge_order.sv
rtl/udr_reset_sync.sv
rtl/udr_shard.sv
rtl/udr_shard_compare.sv
rtl/udr_shard_issue.sv
rtl/udr_shard_memory.sv
rtl/udr_shard_order.sv
rtl/udr_shard_queue.sv
rtl/udr_shard_retransmit.sv
rtl/udr_shard_update.sv
rtl/udr_shard_way_check.sv
rtl/udr_skid.sv
rtl/udr_sram_256x128.sv
rtl/udr_sweeper.sv
rtl/udr_sync.sv
rtl/udr_shim.sv
tb/models/fakeram_256x128.v
tb/udr_ref_model.sv
tb/udr_tb.sv
