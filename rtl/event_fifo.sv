// Asynchronous FIFO of event-port entries in clock-gated flops with Gray-coded pointers.
module event_fifo #(
    parameter int WIDTH = 37,
    parameter int ADDR_WIDTH = 5
) (
    input  logic             wr_clk_i,
    input  logic             wr_rst_ni,
    input  logic             wr_valid_i,
    input  logic [WIDTH-1:0] wr_data_i,
    output logic             wr_accept_o,      // entry written this cycle
    input  logic             test_enable_i,
    input  logic             rd_clk_i,
    input  logic             rd_rst_ni,
    output logic             rd_valid_o,
    output logic [WIDTH-1:0] rd_data_o,
    input  logic             rd_pop_i,
    output logic             rd_arrival_o      // a new entry became visible this cycle
);

    localparam int DEPTH = 2 ** ADDR_WIDTH;

    logic [ADDR_WIDTH:0] wr_binary;
    logic [ADDR_WIDTH:0] wr_gray;
    logic [ADDR_WIDTH:0] rd_gray_synced;
    logic                full;
    logic                write;

    logic [ADDR_WIDTH:0] rd_binary;
    logic [ADDR_WIDTH:0] rd_gray;
    logic [ADDR_WIDTH:0] wr_gray_synced;
    logic [ADDR_WIDTH:0] wr_gray_seen_q;
    logic                empty;

    logic [DEPTH-1:0]    entry_clk;
    logic [WIDTH-1:0]    entry [DEPTH];

    // WRITE SIDE
    // The write reset is a synchronizer output on this clock, so it serves as data here. The port
    // counts a word that meets a FIFO in reset, which needs to know the reset itself.
    assign full  = wr_gray == {~rd_gray_synced[ADDR_WIDTH:ADDR_WIDTH-1], rd_gray_synced[ADDR_WIDTH-2:0]};
    assign write = wr_valid_i && wr_rst_ni && !full;

    gray_counter #(
        .WIDTH (ADDR_WIDTH + 1)
    ) u_wr_pointer (
        .clk_i       (wr_clk_i),
        .rst_ni      (wr_rst_ni),
        .increment_i (write),
        .binary_o    (wr_binary),
        .gray_o      (wr_gray)
    );

    sync_2ff #(
        .WIDTH (ADDR_WIDTH + 1)
    ) u_rd_pointer_sync (
        .clk_i  (wr_clk_i),
        .rst_ni (wr_rst_ni),
        .data_i (rd_gray),
        .data_o (rd_gray_synced)
    );

    assign wr_accept_o = write;

    // STORAGE
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic [WIDTH-1:0] data_q;

        clock_gate u_gate (
            .clk_i         (wr_clk_i),
            .rst_ni        (wr_rst_ni),
            .enable_i      (write && (wr_binary[ADDR_WIDTH-1:0] == ADDR_WIDTH'(i))),
            .test_enable_i (test_enable_i),
            .clk_o         (entry_clk[i])
        );

        always_ff @(posedge entry_clk[i]) begin
            data_q <= wr_data_i;
        end

        assign entry[i] = data_q;
    end

    // READ SIDE
    assign empty = rd_gray == wr_gray_synced;

    gray_counter #(
        .WIDTH (ADDR_WIDTH + 1)
    ) u_rd_pointer (
        .clk_i       (rd_clk_i),
        .rst_ni      (rd_rst_ni),
        .increment_i (rd_pop_i && !empty),
        .binary_o    (rd_binary),
        .gray_o      (rd_gray)
    );

    sync_2ff #(
        .WIDTH (ADDR_WIDTH + 1)
    ) u_wr_pointer_sync (
        .clk_i  (rd_clk_i),
        .rst_ni (rd_rst_ni),
        .data_i (wr_gray),
        .data_o (wr_gray_synced)
    );

    always_ff @(posedge rd_clk_i or negedge rd_rst_ni) begin
        if (!rd_rst_ni) begin
            wr_gray_seen_q <= '0;
        end else begin
            wr_gray_seen_q <= wr_gray_synced;
        end
    end

    assign rd_valid_o   = !empty;
    assign rd_data_o    = entry[rd_binary[ADDR_WIDTH-1:0]];
    assign rd_arrival_o = wr_gray_synced != wr_gray_seen_q;

endmodule
