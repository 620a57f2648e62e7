// Bench model of the port pair of an IHP SG13G2 SRAM macro, with an optional stuck bit
module arx_sram_model_core #(
    parameter WIDTH = 32,
    parameter ADDR_BITS = 9,
    parameter TWO_PORT = 1,
    parameter KIND = "tp512x32"
) (
    input  wire                 a_clk,
    input  wire                 a_men,
    input  wire                 a_wen,
    input  wire                 a_ren,
    input  wire [ADDR_BITS-1:0] a_addr,
    input  wire [WIDTH-1:0]     a_din,
    input  wire [WIDTH-1:0]     a_bm,
    output reg  [WIDTH-1:0]     a_dout,
    input  wire                 b_clk,
    input  wire                 b_men,
    input  wire                 b_wen,
    input  wire                 b_ren,
    input  wire [ADDR_BITS-1:0] b_addr,
    input  wire [WIDTH-1:0]     b_din,
    input  wire [WIDTH-1:0]     b_bm,
    output reg  [WIDTH-1:0]     b_dout
);

    reg [WIDTH-1:0] mem [0:(1<<ADDR_BITS)-1];
    integer fault_first;
    integer fault_last;
    reg [7:0] fault_port;
`ifdef ARX_SRAM_FAULT_SELECT
    string fault_instance;
    string instance_path;
    integer instance_offset;
    reg instance_selected;
`endif

    // +sram_fault_KIND=ADDR sticks bit 5 of that word at 1 in every macro of the kind,
    // +sram_fault_last_KIND=ADDR extends it over the words up to there, and
    // +sram_fault_port_KIND=b shows it on port B reads alone (both ports without it).
    initial begin
        fault_first = -1;
        fault_port = "*";
        if (KIND == "tp512x32") begin
            if (!$value$plusargs("sram_fault_tp512x32=%d", fault_first))
                fault_first = -1;
            if (!$value$plusargs("sram_fault_last_tp512x32=%d", fault_last))
                fault_last = fault_first;
            if (!$value$plusargs("sram_fault_port_tp512x32=%s", fault_port))
                fault_port = "*";
        end else if (KIND == "tp256x32") begin
            if (!$value$plusargs("sram_fault_tp256x32=%d", fault_first))
                fault_first = -1;
            if (!$value$plusargs("sram_fault_last_tp256x32=%d", fault_last))
                fault_last = fault_first;
            if (!$value$plusargs("sram_fault_port_tp256x32=%s", fault_port))
                fault_port = "*";
        end else begin
            if (!$value$plusargs("sram_fault_sp64x64=%d", fault_first))
                fault_first = -1;
            fault_last = fault_first;
        end

`ifdef ARX_SRAM_FAULT_SELECT
        // +sram_fault_instance=TEXT keeps the fault only in the macros whose instance
        // path contains TEXT (u_snr, g_macro[5]), so one macro of a kind fails alone.
        // Icarus prints an escaped netlist name without its backslash, so the same TEXT
        // serves the RTL and the netlist.
        if ($value$plusargs("sram_fault_instance=%s", fault_instance)) begin
            instance_path = $sformatf("%m");
            instance_selected = 1'b0;
            for (instance_offset = 0;
                 instance_offset + fault_instance.len() <= instance_path.len();
                 instance_offset = instance_offset + 1)
                if (instance_path.substr(instance_offset, instance_offset + fault_instance.len() - 1)
                    == fault_instance)
                    instance_selected = 1'b1;
            if (!instance_selected)
                fault_first = -1;
        end
`endif
    end

    function [WIDTH-1:0] faulty;
        input [ADDR_BITS-1:0] addr;
        input [WIDTH-1:0] word;
        input port_b;
        integer index;
        begin
            faulty = word;
            index = {{(32-ADDR_BITS){1'b0}}, addr};
            if (fault_first >= 0 && index >= fault_first && index <= fault_last
                && (port_b || fault_port != "b"))
                faulty[5] = 1'b1;
        end
    endfunction

    always @(posedge a_clk) begin
        if (a_men && a_wen)
            mem[a_addr] <= (mem[a_addr] & ~a_bm) | (a_din & a_bm);
        else if (a_men && a_ren)
            a_dout <= faulty(a_addr, mem[a_addr], 1'b0);
    end

    generate
        if (TWO_PORT) begin : g_port_b
            always @(posedge b_clk) begin
                if (b_men && b_wen)
                    mem[b_addr] <= (mem[b_addr] & ~b_bm) | (b_din & b_bm);
                else if (b_men && b_ren)
                    b_dout <= faulty(b_addr, mem[b_addr], 1'b1);
            end
        end
    endgenerate

endmodule
