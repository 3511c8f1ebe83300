# the scan_en tree was held through the timing-driven global placement, which strips
# buffers first; from here the repair sees it like any other net
unset_dont_touch [get_cells scan_enable_*]
source [file join $::env(FLOW_DIR) pin_cells.tcl]
