// March C- address and operation sequence, one operation a cycle, repeated for a number of passes.
module march_sequencer #(
    parameter int ADDR_WIDTH = 10,
    parameter int PASSES     = 1
) (
    input  logic                  clk_i,
    input  logic                  rst_ni,
    input  logic                  start_i,
    output logic                  op_valid_o,
    output logic                  op_write_o,
    output logic                  op_data_o,
    output logic [ADDR_WIDTH-1:0] op_addr_o,
    output logic                  op_pass_o,
    output logic                  busy_o
);

    localparam logic [ADDR_WIDTH-1:0] LAST_ADDR = '1;

    // Elements: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
    logic                  busy_q;
    logic [2:0]            element_q;
    logic                  phase_q;
    logic [ADDR_WIDTH-1:0] addr_q;
    logic                  pass_q;
    logic                  descending;
    logic                  single_op;
    logic                  last_op;
    logic                  last_addr;
    logic                  last_pass;

    assign descending = element_q == 3'd3 || element_q == 3'd4;
    assign single_op  = element_q == 3'd0 || element_q == 3'd5;
    assign last_op    = single_op || phase_q;
    assign last_addr  = descending ? addr_q == '0 : addr_q == LAST_ADDR;
    assign last_pass  = PASSES == 1 || pass_q;

    // SEQUENCE
    always_ff @(posedge clk_i or negedge rst_ni) begin
        if (!rst_ni) begin
            busy_q    <= 1'b0;
            element_q <= '0;
            phase_q   <= 1'b0;
            addr_q    <= '0;
            pass_q    <= 1'b0;
        end else if (start_i) begin
            busy_q    <= 1'b1;
            element_q <= '0;
            phase_q   <= 1'b0;
            addr_q    <= '0;
            pass_q    <= 1'b0;
        end else if (busy_q) begin
            if (!last_op) begin
                phase_q <= 1'b1;
            end else begin
                phase_q <= 1'b0;
                if (!last_addr) begin
                    addr_q <= descending ? addr_q - 1'b1 : addr_q + 1'b1;
                end else if (element_q != 3'd5) begin
                    element_q <= element_q + 3'd1;
                    addr_q    <= (element_q == 3'd2 || element_q == 3'd3) ? LAST_ADDR : '0;
                end else if (!last_pass) begin
                    element_q <= '0;
                    addr_q    <= '0;
                    pass_q    <= 1'b1;
                end else begin
                    busy_q <= 1'b0;
                end
            end
        end
    end

    // OPERATION
    // Phase 0 of a two-operation element reads, phase 1 writes. Elements 1 and 3 hold 0 before
    // their write of 1, elements 2 and 4 hold 1 before their write of 0.
    assign op_valid_o = busy_q;
    assign op_write_o = element_q == 3'd0 || (!single_op && phase_q);

    always_comb begin
        case (element_q)
            3'd1, 3'd3: op_data_o = phase_q;
            3'd2, 3'd4: op_data_o = ~phase_q;
            default:    op_data_o = 1'b0;
        endcase
    end

    assign op_addr_o  = addr_q;
    assign op_pass_o  = pass_q;
    assign busy_o     = busy_q;

endmodule
