// Port time, epoch offset and time stamp of each event-port cycle, with the watermark in idle cycles.
module event_stamp (
    input  logic        clk_i,
    input  logic        rst_ni,           // port reset
    input  logic        time_rst_ni,      // rst_n only: port time and epoch offset
    input  logic        word_valid_i,
    input  logic [15:0] word_i,
    output logic        entry_valid_o,
    output logic        entry_kind_o,     // 0 event, 1 marker
    output logic [3:0]  entry_pixel_o,
    output logic [31:0] entry_stamp_o,
    output logic        epoch_error_o,
    output logic        aligned_o
);

    localparam logic [31:0] CYCLE_TIME = 32'd320;
    localparam logic [31:0] TIME_RESET = 32'd640;
    localparam logic [31:0] LATENCY_MAX = 32'd1600;
    localparam logic signed [11:0] WINDOW_HIGH = 12'sd1600;
    localparam logic signed [11:0] WINDOW_LOW = -12'sd1600;

    logic [31:0]        port_time_q;       // P
    logic [31:0]        aligned_time_q;    // A of the word in the capture stage
    logic signed [11:0] offset_q;          // K
    logic               aligned_q;

    logic signed [11:0] tag_delta;
    logic signed [11:0] offset_next;
    logic               first_word;
    logic               outside_window;
    logic [31:0]        stamp;
    logic [31:0]        watermark;

    logic        entry_valid_q;
    logic        entry_kind_q;
    logic [3:0]  entry_pixel_q;
    logic [31:0] entry_stamp_q;
    logic        epoch_error_q;

    // STAMP
    // The aligned time register lags the port time by one edge, so it holds A of the cycle in which
    // the word's high byte was sampled. Before the first word K is zero, and that word's own K makes
    // its stamp equal to the same sum.
    assign tag_delta      = signed'(word_i[11:0] - aligned_time_q[11:0]);
    assign stamp          = aligned_time_q + 32'(tag_delta);
    assign watermark      = aligned_time_q - LATENCY_MAX;
    assign first_word     = word_valid_i && !aligned_q;
    assign offset_next    = first_word ? tag_delta : offset_q;
    assign outside_window = (tag_delta > WINDOW_HIGH) || (tag_delta < WINDOW_LOW);

    // PORT TIME AND EPOCH
    always_ff @(posedge clk_i or negedge time_rst_ni) begin
        if (!time_rst_ni) begin
            port_time_q    <= TIME_RESET;
            aligned_time_q <= TIME_RESET - CYCLE_TIME;
            offset_q       <= '0;
            aligned_q      <= 1'b0;
        end else begin
            port_time_q    <= port_time_q + CYCLE_TIME;
            aligned_time_q <= port_time_q + 32'(offset_next);
            offset_q       <= offset_next;
            aligned_q      <= aligned_q || word_valid_i;
        end
    end

    // ENTRY
    always_ff @(posedge clk_i or negedge rst_ni) begin
        if (!rst_ni) begin
            entry_valid_q <= 1'b0;
            epoch_error_q <= 1'b0;
        end else begin
            entry_valid_q <= 1'b1;
            epoch_error_q <= word_valid_i && aligned_q && outside_window;
        end
    end

    always_ff @(posedge clk_i) begin
        entry_kind_q  <= !word_valid_i;
        entry_pixel_q <= word_i[15:12];
        entry_stamp_q <= word_valid_i ? stamp : watermark;
    end

    assign entry_valid_o = entry_valid_q;
    assign entry_kind_o  = entry_kind_q;
    assign entry_pixel_o = entry_pixel_q;
    assign entry_stamp_o = entry_stamp_q;
    assign epoch_error_o = epoch_error_q;
    assign aligned_o     = aligned_q;

endmodule
