# The router's repairs would otherwise buffer every wire over the shards
# against crosstalk, which no limit asks for: at global route that took
# 23,500 buffers and overflowed the M6 and M7 tracks over the shards.
set_signoff_parts -noise_cures 0
