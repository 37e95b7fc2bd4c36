// Behavioural model of the kit's fakeregfile_64x64, with the pins of its LEF
module fakeregfile_64x64 (
    input             rclk,
    input             ren_in,
    input      [5:0]  raddr_in,
    output reg [63:0] rdata_out,
    input             wclk,
    input             wen_in,
    input      [5:0]  waddr_in,
    input      [63:0] wdata_in,
    input      [63:0] wmask_in
);

    reg [63:0] memory [0:63];

    always @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= memory[raddr_in];
        end
    end

    // masked write, a read at the same edge sees the old word
    always @(posedge wclk) begin
        if (wen_in) begin
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    // Test load
    // +macro_load=TAIL,ADDRESS,WORD,NS stores WORD (hex) at ADDRESS, NS nanoseconds into the run, in the
    // instance whose path ends in TAIL (u_mon_wr.u_macro, for example). The testbench starts a usage monitor
    // near 2^32 this way, because traffic would need about 8.6e9 cycles to get there. A flat netlist keeps
    // the dotted instance name, so the same TAIL matches there.
    string     load_text;
    string     load_tail;
    string     own_path;
    integer    separator;
    integer    tail_start;
    integer    load_address;
    integer    load_ns;
    integer    fields;
    reg [63:0] load_word;

    initial begin
        if ($value$plusargs("macro_load=%s", load_text)) begin
            separator = 0;
            while (separator < load_text.len() && load_text[separator] != ",") begin
                separator = separator + 1;
            end
            load_tail = load_text.substr(0, separator - 1);
            own_path = $sformatf("%m");
            tail_start = own_path.len() - load_tail.len();
            if (tail_start >= 0 && own_path.substr(tail_start, own_path.len() - 1) == load_tail
                && (tail_start == 0 || own_path[tail_start - 1] == ".")) begin
                fields = $sscanf(load_text.substr(separator + 1, load_text.len() - 1), "%d,%h,%d",
                                 load_address, load_word, load_ns);
                if (fields != 3 || load_address < 0 || load_address > 63 || load_ns < 0) begin
                    $error("%m: +macro_load=%s is not TAIL,ADDRESS,WORD,NS", load_text);
                end else begin
                    #(load_ns * 1ns);
                    memory[load_address] = load_word;
                    $display("%m: word %h loaded at address %0d", load_word, load_address);
                end
            end
        end
    end

endmodule
