# Regulator slice: abstracts for the top, one corner a session

source flow/common/kit.tcl
source flow/common/views.tcl
set_thread_count $::env(THREADS)
write_partition_views $::env(VIEW_CORNER)
