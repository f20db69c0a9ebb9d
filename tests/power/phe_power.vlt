`verilator_config

// one copy of the slice code for its eight instances
no_inline -module "phe_slice"
