# Memory BIST runs at the core clock with the functional port budgets and test inputs held low,
# so this mode reads the functional constraints unchanged.
source [file join [file dirname [info script]] func.sdc]
