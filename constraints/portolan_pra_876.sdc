# Portolan-PRA constraints, 876.56 MHz grade

# Set the core clock's functional period, a 28.05 Gb/s lane over 32
# The port budgets stay in picoseconds, since the neighbours' times do not shrink with this period.
set func_period 1140.8

# Read the block's constraints
source [file join [file dirname [file normalize [info script]]] portolan_pra.sdc]
