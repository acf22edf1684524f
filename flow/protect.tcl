# the clock wrappers' buffers carry the shift clock definitions, so buffer removal must leave them
set clock_buffers [get_cells -quiet -hierarchical -filter "ref_name =~ BUF*" {*u_cell}]
if {[llength $clock_buffers] == 0} {
  error "no clock wrapper buffers found"
}
set_dont_touch $clock_buffers
puts "kept [llength $clock_buffers] clock wrapper buffers"
