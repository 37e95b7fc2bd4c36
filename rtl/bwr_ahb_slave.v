// AHB-Lite slave on the fabric clock. It answers size, alignment and address errors itself and sends
// every other access across to the controller as a level request with the address, direction and
// write data held stable, then waits for the level acknowledge. While the synchronized controller ready
// flag is low, accesses end with a two-cycle ERROR response and raise no request. A fabric reset never
// cuts the handshake short: a request already raised stays up, with its bus, until the acknowledge.
module bwr_ahb_slave (
    input             clk,
    input             rst_n,

    input             ahb_hsel,
    input  [11:0]     ahb_haddr,
    input  [1:0]      ahb_htrans,
    input             ahb_hwrite,
    input  [2:0]      ahb_hsize,
    input  [31:0]     ahb_hwdata,
    input             ahb_hready,
    output [31:0]     ahb_hrdata,
    output            ahb_hreadyout,
    output            ahb_hresp,

    output            xfer_req,
    output            xfer_write,
    output [11:0]     xfer_addr,
    output [31:0]     xfer_wdata,
    input             xfer_ack,
    input  [31:0]     xfer_rdata,
    input             xfer_error,
    input             ctrl_ready
);

    localparam [1:0] STATE_IDLE = 2'd0;
    localparam [1:0] STATE_PENDING = 2'd1;
    localparam [1:0] STATE_WAIT = 2'd2;
    localparam [1:0] STATE_ERROR = 2'd3;

    // synchronizers
    wire ack;
    wire ready;

    bwr_sync #(.WIDTH(1)) u_ack_sync (
        .clk (clk),
        .d   (xfer_ack),
        .q   (ack)
    );

    bwr_sync #(.WIDTH(1)) u_ready_sync (
        .clk (clk),
        .d   (ctrl_ready),
        .q   (ready)
    );

    // local checks
    wire [3:0] region = ahb_haddr[11:8];
    wire       global_word = (region == 4'h0) & (ahb_haddr[7:2] <= 6'd6);
    wire       mapped = global_word | ((region >= 4'h1) & (region <= 4'h8));
    wire       local_error = (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00) | !mapped;

    wire       taken = ahb_hsel & ahb_htrans[1] & ahb_hready;

    // transfer sequence
    reg  [1:0]  state;
    reg         hreadyout;
    reg         hresp;
    reg  [31:0] hrdata;
    reg         phase_write;
    reg  [11:0] phase_address;

    // held bus of the crossing, loaded only at the edge that raises the request
    reg         request;
    reg         write;
    reg  [11:0] address;
    reg  [31:0] wdata;

    // A request left up outside STATE_WAIT belongs to an access abandoned by a fabric reset. It falls
    // only once the controller has acknowledged it or is itself in reset, so the controller never sees
    // the bus change under a request and never mistakes that acknowledge for a later access.
    wire abandoned = request & (state != STATE_WAIT);
    wire handshake_over = ack | !ready;

    always @(posedge clk) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            hreadyout <= 1'b1;
            hresp <= 1'b0;
            hrdata <= 32'd0;
            request <= request & !handshake_over;
        end else begin
            case (state)
                STATE_IDLE: begin
                    hreadyout <= 1'b1;
                    hresp <= 1'b0;
                    if (taken) begin
                        phase_write <= ahb_hwrite;
                        phase_address <= ahb_haddr;
                        hreadyout <= 1'b0;
                        if (local_error || !ready) begin
                            hresp <= 1'b1;
                            state <= STATE_ERROR;
                        end else begin
                            state <= STATE_PENDING;
                        end
                    end
                end

                // The previous handshake must be over, request and acknowledge both low, before a new
                // request. HWDATA is held by the master through these wait states.
                STATE_PENDING: begin
                    if (!ready) begin
                        hresp <= 1'b1;
                        state <= STATE_ERROR;
                    end else if (!ack && !request) begin
                        request <= 1'b1;
                        write <= phase_write;
                        address <= phase_address;
                        wdata <= ahb_hwdata;
                        state <= STATE_WAIT;
                    end
                end

                STATE_WAIT: begin
                    if (ack) begin
                        request <= 1'b0;
                        if (xfer_error) begin
                            hresp <= 1'b1;
                            state <= STATE_ERROR;
                        end else begin
                            hrdata <= xfer_rdata;
                            hreadyout <= 1'b1;
                            state <= STATE_IDLE;
                        end
                    end else if (!ready) begin
                        request <= 1'b0;
                        hresp <= 1'b1;
                        state <= STATE_ERROR;
                    end
                end

                // first ERROR cycle here, the second is the IDLE cycle with hresp still high
                default: begin
                    hreadyout <= 1'b1;
                    state <= STATE_IDLE;
                end
            endcase

            if (abandoned && handshake_over) begin
                request <= 1'b0;
            end
        end
    end

    // HREADYOUT is high and HRESP is OKAY from the first cycle of a reset, before the registers
    // themselves are cleared, as AHB-Lite asks of a slave in reset.
    assign ahb_hreadyout = hreadyout | !rst_n;
    assign ahb_hresp = hresp & rst_n;
    assign ahb_hrdata = hrdata;

    assign xfer_req = request;
    assign xfer_write = write;
    assign xfer_addr = address;
    assign xfer_wdata = wdata;

endmodule
