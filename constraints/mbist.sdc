# Memory BIST runs at the core clock with the functional port budgets and test inputs held low.
# mbist_en stays free, since a constant on it would hide only the paths from the port itself.
source [file join [file dirname [info script]] func.sdc]
