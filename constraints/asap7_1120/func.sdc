# Bruchsal-MET on ASAP7, speed grade 1.12 GHz, functional mode
set clock_period 892.8
source [file join [file dirname [info script]] .. asap7 func.sdc]
