set sdc_grade 1300
set sdc_mode shift
source [file join [file dirname [info script]] steatite_pcl.tcl]
