source flow/dint_setup.tcl
