# Scan shift bench generator

proc fail {message} {
    puts "scan_shift: FAIL $message"
    exit 1
}

# read the options
set options [dict create -lane-netlist "" -top-chains "" -seed 1]
foreach {name value} $argv {
    if {![string match -* $name]} {
        fail "unexpected argument $name"
    }
    dict set options $name $value
}
foreach name {-design -netlist -lane-chains -models -out} {
    if {![dict exists $options $name]} {
        fail "bench.tcl needs $name"
    }
}
set design [dict get $options -design]
set netlist [dict get $options -netlist]
set lane_netlist [dict get $options -lane-netlist]
set out [dict get $options -out]

proc read_file {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# Collect the port declarations of one module
proc module_ports {text module} {
    set start [string first "module $module " $text]
    if {$start < 0} {
        set start [string first "module $module(" $text]
    }
    if {$start < 0} {
        fail "no module $module in the netlist"
    }
    set stop [string first "endmodule" $text $start]
    set ports {}
    set pattern {^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_$]*)\s*;}
    foreach line [split [string range $text $start $stop] "\n"] {
        if {[regexp $pattern $line -> direction high low name]} {
            set width [expr {$high eq "" ? 1 : abs($high - $low) + 1}]
            if {$low ne "" && $low != 0} {
                fail "port $name of $module does not start at bit 0"
            }
            lappend ports [list $name $direction $width]
        }
    }
    if {![llength $ports]} {
        fail "module $module has no port declarations"
    }
    return $ports
}

# Count the instances of each cell in one module
proc module_masters {text} {
    set masters [dict create]
    set pattern {(?n)^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(}
    foreach {match master instance} [regexp -all -inline $pattern $text] {
        if {$master in {module input output inout wire assign}} continue
        dict incr masters $master
    }
    return $masters
}

# Read a chain report
# Each line after the title gives chain, domain, length, first and last
# flip-flop. Anything else is an error, so a changed format cannot pass.
proc read_chains {path} {
    set chains [dict create]
    set title 0
    foreach line [split [read_file $path] "\n"] {
        if {[string trim $line] eq ""} continue
        if {[regexp {^\s*chain\s+domain\s+length} $line]} {
            incr title
            continue
        }
        if {![regexp {^\s*(\d+)\s+(\S+)\s+(\d+)\s+(\S+)\s+(\S+)\s*$} $line -> bit domain length first last]} {
            fail "unparsed line in $path: $line"
        }
        if {[dict exists $chains $bit]} {
            fail "chain $bit listed twice in $path"
        }
        dict set chains $bit [list $domain $length $first $last]
    }
    if {$title != 1} {
        fail "$path has no title line"
    }
    if {![dict size $chains]} {
        fail "$path lists no chain"
    }
    return $chains
}

# Read the netlists
set text [read_file $netlist]
set ports [module_ports $text $design]
set masters [module_masters $text]
set lane_masters [dict create]
set lanes 0
if {[dict exists $masters bfe_lane]} {
    if {$lane_netlist eq ""} {
        fail "$design instantiates bfe_lane but no lane netlist was given"
    }
    set lanes [dict get $masters bfe_lane]
    set lane_text [read_file $lane_netlist]
    module_ports $lane_text bfe_lane
    set lane_masters [module_masters $lane_text]
}
puts "scan_shift: $design has [dict size $masters] cell types, $lanes lane instances"

# Count the flip-flops
# Every register must be a scan flip-flop on a chain, so the chains must add up
# to the netlist's own count.
proc count_flops {masters} {
    set scan 0
    set plain 0
    dict for {master count} $masters {
        if {[string match SDF* $master]} {
            incr scan $count
        } elseif {[string match DFF* $master]} {
            incr plain $count
        }
    }
    return [list $scan $plain]
}
lassign [count_flops $masters] scan_flops plain_flops
lassign [count_flops $lane_masters] lane_scan_flops lane_plain_flops
set flops [expr {$scan_flops + $plain_flops + $lanes * ($lane_scan_flops + $lane_plain_flops)}]
set plain_total [expr {$plain_flops + $lanes * $lane_plain_flops}]
puts "scan_shift: $flops flip-flops, $plain_total of them without scan"

# Find the expected chain lengths
# A top chain that its own report does not list runs through one lane,
# scan_in[4L+k] to the lane's chain k, so it takes the lane report's length.
set lane_chains [read_chains [dict get $options -lane-chains]]
set top_chains [dict create]
if {[dict get $options -top-chains] ne ""} {
    set top_chains [read_chains [dict get $options -top-chains]]
}
set chain_count 0
foreach port $ports {
    lassign $port name direction width
    if {$name eq "scan_in"} {
        set chain_count $width
    }
}
if {$chain_count == 0} {
    fail "$design has no scan_in port"
}
set expected {}
for {set bit 0} {$bit < $chain_count} {incr bit} {
    set length 0
    if {$lanes == 0} {
        if {[dict exists $lane_chains $bit]} {
            set length [lindex [dict get $lane_chains $bit] 1]
        }
    } elseif {[dict exists $top_chains $bit]} {
        set length [lindex [dict get $top_chains $bit] 1]
    } elseif {$bit < $lanes * [dict size $lane_chains]} {
        set lane_bit [expr {$bit % [dict size $lane_chains]}]
        if {[dict exists $lane_chains $lane_bit]} {
            set length [lindex [dict get $lane_chains $lane_bit] 1]
        }
    }
    lappend expected $length
}
puts "scan_shift: $chain_count chains, expected lengths $expected"

# Shift long enough to see the longest chain over a margin of 128 cycles
set longest [tcl::mathfunc::max {*}$expected]
if {$longest == 0} {
    set longest [expr {$flops / $chain_count}]
}
set cycles [expr {$longest + 128}]

# Hold the shift mode and keep every reset inactive
# The top muxes scan_clk onto the core tree at its root, so the lane's
# core_clk pin carries scan_clk in shift.
set held_high {test_mode scan_en core_rst_n axi_rst_n rx_rst_n rx_rst_n?}
set shift_clocks [dict create bfe_lane {core_clk} tourmaline_bfe {}]
if {![dict exists $shift_clocks $design]} {
    fail "no shift clocks known for $design"
}

# Write the bench
set file [open $out/scan_shift_tb.sv w]
puts $file "// Scan shift testbench for $design"
puts $file "`timescale 1ns / 1ps"
puts $file ""
puts $file "module scan_shift_tb;"
puts $file ""
puts $file "    localparam int CHAINS = $chain_count;"
puts $file "    localparam int CYCLES = $cycles;"
puts $file "    localparam int MINIMUM_WINDOW = 32;"
puts $file "    localparam int FLOPS = $flops;"
puts $file "    localparam int EXPECTED \[CHAINS\] = '{[join $expected {, }]};"
puts $file ""
puts $file "    // ports"
set followers {}
foreach port $ports {
    lassign $port name direction width
    set range [expr {$width > 1 ? "\[[expr {$width - 1}]:0\] " : ""}]
    if {$direction eq "output"} {
        puts $file [format "    wire  %-8s %s;" $range $name]
        continue
    }
    if {$direction ne "input"} {
        fail "port $name is $direction"
    }
    if {$name in [dict get $shift_clocks $design]} {
        puts $file [format "    wire  %-8s %s;" $range $name]
        lappend followers $name
        continue
    }
    set value "'0"
    foreach pattern $held_high {
        if {[string match $pattern $name]} {
            set value "'1"
        }
    }
    puts $file [format "    logic %-8s %s = %s;" $range $name $value]
}
foreach name $followers {
    puts $file "    assign $name = scan_clk;"
}
puts $file ""
set connections [lmap port $ports {format ".%s(%s)" [lindex $port 0] [lindex $port 0]}]
puts $file "    $design dut ("
puts $file "        [join $connections ",\n        "]"
puts $file "    );"
puts $file [string map [list @SEED@ [dict get $options -seed]] {
    bit [CHAINS-1:0] pattern  [CYCLES];
    bit [CHAINS-1:0] observed [CYCLES];
    int passed = 0;
    int failed = 0;
    int flushed = 0;

    // Find the delay and polarity at which scan_out gives the pattern back
    function automatic void measure(input int chain, output int length, output bit inverted);
        length = -1;
        inverted = 1'b0;
        for (int delay = 0; delay <= CYCLES - MINIMUM_WINDOW; delay++) begin
            for (int polarity = 0; polarity < 2; polarity++) begin
                bit match = 1'b1;
                for (int cycle = delay; cycle < CYCLES && match; cycle++) begin
                    if (observed[cycle][chain] != (pattern[cycle - delay][chain] ^ polarity[0])) begin
                        match = 1'b0;
                    end
                end
                if (match) begin
                    length = delay;
                    inverted = polarity[0];
                    return;
                end
            end
        end
    endfunction

    // Describe the tail of an output that never matched
    function automatic string tail(input int chain, input int from);
        int ones = 0;
        for (int cycle = from; cycle < CYCLES; cycle++) begin
            ones += int'(observed[cycle][chain]);
        end
        if (ones == 0) return "stuck at 0";
        if (ones == CYCLES - from) return "stuck at 1";
        return "no copy of the pattern";
    endfunction

    initial begin
        bit [63:0] draw;
        void'($urandom(@SEED@));

        // draw one pattern bit a cycle for every chain
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            draw = {$urandom, $urandom};
            pattern[cycle] = draw[CHAINS-1:0];
        end

        // shift, sampling scan_out before each rising edge
        $display("scan_shift: shifting %0d cycles through %0d chains", CYCLES, CHAINS);
        #5;
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            observed[cycle] = scan_out;
            scan_in = pattern[cycle];
            #5 scan_clk = 1'b1;
            #5 scan_clk = 1'b0;
        end

        // judge every chain
        // Each flip-flop inverts, so a chain of odd length returns the pattern inverted.
        for (int chain = 0; chain < CHAINS; chain++) begin
            int length;
            bit inverted;
            bit good;
            string found;
            string note;
            measure(chain, length, inverted);
            good = EXPECTED[chain] > 0 && length == EXPECTED[chain] && inverted == EXPECTED[chain][0];
            found = length < 0 ? "none" : $sformatf("%0d", length);
            if (length < 0) note = tail(chain, EXPECTED[chain] > 0 ? EXPECTED[chain] : CYCLES / 2);
            else if (EXPECTED[chain] == 0) note = "not in the chain report";
            else if (length != EXPECTED[chain]) note = "wrong length";
            else if (!good) note = "wrong polarity";
            else note = "";
            $display("scan_shift: chain %2d  length %5s  expected %5s  polarity %-8s  %s%s", chain, found,
                     EXPECTED[chain] > 0 ? $sformatf("%0d", EXPECTED[chain]) : "none",
                     length < 0 ? "-" : (inverted ? "inverted" : "true"), good ? "PASS" : "FAIL",
                     note == "" ? "" : {"  ", note});
            if (good) begin
                passed++;
                flushed += length;
            end else begin
                failed++;
            end
        end

        // every flip-flop must sit on a chain
        $display("scan_shift: %0d flip-flops in the netlist, %0d on passing chains", FLOPS, flushed);
        if (failed == 0 && flushed != FLOPS) begin
            $display("scan_shift: FAIL %0d flip-flops are on no chain", FLOPS - flushed);
            failed++;
        end
        $display("scan_shift: %0d passed, %0d failed", passed, failed);
        $display("scan_shift: %s", failed == 0 ? "PASS" : "FAIL");
        $finish;
    end

endmodule}]
close $file

# Write the models that Liberty leaves out
# read_liberty skips the integrated clock gates, because their latch is a
# statetable. The model latches ENA or SE while CLK is low, as the cell's
# latch_posedge_precontrol gating does.
set file [open $out/support.sv w]
puts $file "// Clock gate and physical cell models"
set modelled [dict create]
foreach model [dict get $options -models] {
    foreach {match name} [regexp -all -inline {(?n)^module\s+([A-Za-z_][A-Za-z0-9_$]*)} [read_file $model]] {
        dict set modelled $name 1
    }
}
if {$lane_netlist ne ""} {
    dict set modelled bfe_lane 1
}
set needed [dict keys [dict merge $masters $lane_masters]]
set unknown {}
foreach master [lsort $needed] {
    if {[dict exists $modelled $master]} continue
    if {[string match ICG* $master]} {
        puts $file ""
        puts $file "module $master (input CLK, input ENA, input SE, output GCLK);"
        puts $file "    logic enable_latched;"
        puts $file "    always_latch if (!CLK) enable_latched = ENA | SE;"
        puts $file "    assign GCLK = CLK & enable_latched;"
        puts $file "endmodule"
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        puts $file ""
        puts $file "module $master;"
        puts $file "endmodule"
    } else {
        lappend unknown $master
    }
}
close $file
if {[llength $unknown]} {
    fail "no model for [join $unknown {, }]"
}
puts "scan_shift: bench written to $out/scan_shift_tb.sv, $cycles shift cycles"
