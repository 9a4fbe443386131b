flt_slice_TOP = flt_slice
flt_slice_DESIGN = designs/flt_slice.json
flt_slice_SDC = constraints/flt_slice_func.sdc constraints/flt_slice_scan.sdc
flt_slice_WORK = flow_slice
flt_slice_THREADS = 4
flt_slice_RESETS = rst_sync_n
flt_slice_DONT_USE = DFFASRHQN*
