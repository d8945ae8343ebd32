# ONE THREAD FOR GLOBAL PLACEMENT
# With the resizer's buffers kept from the first timing reweight, two runs of the top's
# global placement on the same inputs, at one thread each, parted at iteration 720. With
# the reweights virtual, address randomization off (flow/orfs.sh) and one thread, two
# runs gave the same iterations to the end of the comparison (run T21). Global placement
# runs at one thread so that it repeats; the other steps keep the flow's count.
set_thread_count 1
