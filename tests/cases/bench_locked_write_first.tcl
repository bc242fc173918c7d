# Flit packer that withholds the locked slice's first-issue request behind its write

lassign $argv input output
set file [open $input]
set source [read $file]
close $file

# Offer the locked slice's write beat ahead of its first-issue request
if {![regsub {wire \[7:0\] offer_first = first_ready;} $source \
        {wire [7:0] offer_first = first_ready \& ~write_beat;} source]} {
    error "no first-issue offer in $input"
}
puts "Withheld the locked slice's first-issue request in [file tail $output]"

set file [open $output w]
puts -nonewline $file $source
close $file
