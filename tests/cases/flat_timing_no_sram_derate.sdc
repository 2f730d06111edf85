# The SRAM constraints of the flat timing check with their derates left out.
