# Layout settings of qpc_slice_1200: the released slice's, with these changes
source flow/qpc_slice/settings.tcl
