set_thread_count $::env(THREADS)
read_db $::env(VIEWS_DATABASE)

# Every layer that the block uses is blocked over its whole outline, so the chip routes over it on TopMetal2
# only.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
