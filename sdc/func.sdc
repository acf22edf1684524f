set sdc_grade 1200
set sdc_mode func
source [file join [file dirname [info script]] steatite_pcl.tcl]
