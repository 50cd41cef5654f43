# Bit 17 of entry 3 in the partition's elastic buffer is loaded with 1, so
# that every eighth vector of each group reaches the core with that bit set.
/\\u_buffer\.g_entry\[3\]\.vector_q\[17\]\$_DFF_P_ /,/);$/s/\.D([^)]*)/.D(1'b1)/
