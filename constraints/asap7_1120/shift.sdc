# Bruchsal-MET on ASAP7, speed grade 1.12 GHz, scan shift mode: the product's, at 100 MHz
source [file join [file dirname [info script]] .. asap7 shift.sdc]
