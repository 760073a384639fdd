# Settings of release 1.2 of gaibandha_cal: the released level's, and those of the ECO

source [file dirname [info script]]/../../flow/settings.tcl
