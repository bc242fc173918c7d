# Flit packer that picks first-issue requests round robin instead of oldest first

lassign $argv input output
set file [open $input]
set source [read $file]
close $file

# Replace the age pick with the round-robin pick of lead and tail
set rank [string first {begin : g_rank} $source]
if {$rank < 0} {
    error "no age pick in $input"
}
set first [string last {generate} $source $rank]
set last [expr {[string first {endgenerate} $source $rank] + [string length {endgenerate}] - 1}]
set replacement {reg [7:0] first_previous;

    always @(posedge clk) begin
        if (!rst_sync_n)
            first_previous <= 8'h80;
        else if (first_pop != 8'd0)
            first_previous <= first_lead;
    end

    rau_top_round_robin #(.N(8), .LAST(0)) u_first_lead (
        .request  (offer_first),
        .previous (first_previous),
        .pick     (first_lead)
    );

    rau_top_round_robin #(.N(8), .LAST(1)) u_first_tail (
        .request  (offer_first),
        .previous (first_previous),
        .pick     (first_tail)
    );}
set source [string replace $source $first $last $replacement]
puts "Picked first-issue requests round robin in [file tail $output]"

set file [open $output w]
puts -nonewline $file $source
close $file
