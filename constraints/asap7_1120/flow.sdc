# Bruchsal-MET on ASAP7, speed grade 1.12 GHz: the product's constraints at a period of 892.8 ps
# (1/1.12 GHz rounded down to 0.1 ps). Port budgets follow as the product's shares of it.
if {![info exists clock_period]} {
    set clock_period 892.8
}
source [file join [file dirname [info script]] .. asap7 flow.sdc]
