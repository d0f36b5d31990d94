# Timing views of the top, shared by every stage

define_corners slow fast
foreach file $::env(TOP_LIBS_SLOW) {
    read_liberty -corner slow $file
}
foreach file $::env(TOP_LIBS_FAST) {
    read_liberty -corner fast $file
}

set_thread_count $::env(TOP_THREADS)
