--single-unit
--compat vcs
--ignore-timing
rtl/udr_pkg.sv
rtl/udr_sync.sv
rtl/udr_reset_sync.sv
rtl/udr_sram_256x128.sv
rtl/udr_shard_memory.sv
rtl/udr_shard_queue.sv
rtl/udr_shard_order.sv
rtl/udr_shard_issue.sv
rtl/udr_shard_compare.sv
rtl/udr_shard_update.sv
rtl/udr_shard_retransmit.sv
rtl/udr_shard_way_check.sv
rtl/udr_shard.sv
