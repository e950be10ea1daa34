// ----------------------------------------------------------------------
// flush.vlt
// Build settings of the scan flush bench
// ----------------------------------------------------------------------
`verilator_config

// Both engines share one compiled copy of the slice netlist
no_inline -module "dscd_slice"
