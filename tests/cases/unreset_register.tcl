lassign $argv design_json destination register

# REGISTERS
# Reset branches of spectrum_reader that a case removes, by the name of the case.
set resets [dict create \
  sideband "    if (!rst_n) begin\n      m_spec_tlast <= 1'b0;\n      m_spec_tuser <= '0;\n    end else if (main_take) begin\n" \
  valid "    if (in_reset) begin\n      main_valid <= 1'b0;\n    end else if (main_load) begin\n"]
set kept [dict create \
  sideband "    if (main_take) begin\n" \
  valid "    if (main_load) begin\n"]
if {![dict exists $resets $register]} {
  puts "unreset_register: no case '$register' (sideband or valid)"
  exit 1
}

# RTL COPY
# The design list names its files relative to its own folder, so the list and the rtl folder are copied together.
set source [file dirname [file normalize $design_json]]
file delete -force $destination
file mkdir $destination
file copy [file normalize $design_json] $destination/design.json
file copy $source/rtl $destination/rtl

# DAMAGE
set path $destination/rtl/spectrum_reader.sv
set handle [open $path]
set text [read $handle]
close $handle
set reset [dict get $resets $register]
if {[string first $reset $text] < 0} {
  puts "unreset_register: the reset branch of case $register is not found in $path"
  exit 1
}
set handle [open $path w]
puts -nonewline $handle [string map [list $reset [dict get $kept $register]] $text]
close $handle
puts "unreset_register: $register register without reset in $path"
