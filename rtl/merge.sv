// Time-ordered merge of both calibrated streams, one event or time token a cycle.
module merge (
    input  logic        clk_i,
    input  logic        rst_ni,
    input  logic        scan_en_i,
    input  logic        port0_enable_i,
    input  logic        port1_enable_i,
    input  logic        port0_alive_i,
    input  logic        port1_alive_i,
    input  logic        in0_valid_i,
    input  logic        in0_kind_i,
    input  logic [31:0] in0_time_i,
    output logic        in0_pop_o,
    input  logic        in1_valid_i,
    input  logic        in1_kind_i,
    input  logic [31:0] in1_time_i,
    output logic        in1_pop_o,
    output logic        out_valid_o,
    output logic        out_token_o,
    output logic [31:0] out_time_o,
    output logic [31:0] merged_count_o
);

    logic        event0;
    logic        event1;
    logic        marker0;
    logic        marker1;
    logic        enabled0;
    logic        enabled1;

    logic [31:0] watermark0_q;
    logic [31:0] watermark1_q;
    logic        watermark0_valid_q;
    logic        watermark1_valid_q;
    logic        watermark0_clk;
    logic        watermark1_clk;

    logic [31:0] head_difference;
    logic [31:0] watermark1_difference;
    logic [31:0] watermark0_difference;
    logic        port0_first;
    logic        below_watermark1;
    logic        below_watermark0;
    logic        leave0;
    logic        leave1;
    logic        leave;

    logic [31:0] recent0_q;
    logic [31:0] recent1_q;
    logic        recent0_valid_q;
    logic        recent1_valid_q;
    logic        recent0_clk;
    logic        recent1_clk;
    logic [31:0] bound0;
    logic [31:0] bound1;
    logic        known0;
    logic        known1;
    logic [31:0] bound_difference;
    logic [31:0] safe_time;
    logic        token;

    logic        out_valid_q;
    logic        out_token_q;
    logic [31:0] out_time_q;
    logic        count_clk;
    logic [31:0] merged_count_q;

    // HEADS
    assign event0   = in0_valid_i && !in0_kind_i;
    assign event1   = in1_valid_i && !in1_kind_i;
    assign marker0  = in0_valid_i && in0_kind_i;
    assign marker1  = in1_valid_i && in1_kind_i;
    assign enabled0 = port0_enable_i && port0_alive_i;
    assign enabled1 = port1_enable_i && port1_alive_i;

    // RELEASE
    // A marker at the other head is consumed in this cycle and bounds every later entry of its
    // port, so it serves as that port's watermark at once.
    assign head_difference       = in0_time_i - in1_time_i;
    assign watermark1_difference = in0_time_i - watermark1_q;
    assign watermark0_difference = in1_time_i - watermark0_q;

    assign port0_first      = head_difference[31] || (head_difference == '0);
    assign below_watermark1 = marker1 ? head_difference[31] : (watermark1_valid_q && watermark1_difference[31]);
    assign below_watermark0 = marker0 ? !port0_first : (watermark0_valid_q && watermark0_difference[31]);

    always_comb begin
        leave0 = 1'b0;
        leave1 = 1'b0;
        if (event0 && event1) begin
            leave0 = port0_first;
            leave1 = !port0_first;
        end else if (event0) begin
            leave0 = !enabled1 || below_watermark1;
        end else if (event1) begin
            leave1 = !enabled0 || below_watermark0;
        end
    end

    assign leave     = leave0 || leave1;
    assign in0_pop_o = leave0 || marker0;
    assign in1_pop_o = leave1 || marker1;

    // WATERMARKS
    clock_gate u_watermark0_gate (
        .clk_i         (clk_i),
        .rst_ni        (rst_ni),
        .enable_i      (marker0),
        .test_enable_i (scan_en_i),
        .clk_o         (watermark0_clk)
    );

    clock_gate u_watermark1_gate (
        .clk_i         (clk_i),
        .rst_ni        (rst_ni),
        .enable_i      (marker1),
        .test_enable_i (scan_en_i),
        .clk_o         (watermark1_clk)
    );

    always_ff @(posedge watermark0_clk) begin
        watermark0_q <= in0_time_i;
    end

    always_ff @(posedge watermark1_clk) begin
        watermark1_q <= in1_time_i;
    end

    // A watermark is meaningless until the port's first marker after reset, so until then the port
    // releases nothing on it.
    always_ff @(posedge clk_i or negedge rst_ni) begin
        if (!rst_ni) begin
            watermark0_valid_q <= 1'b0;
            watermark1_valid_q <= 1'b0;
        end else begin
            watermark0_valid_q <= watermark0_valid_q || marker0;
            watermark1_valid_q <= watermark1_valid_q || marker1;
        end
    end

    // SAFE TIME
    // Without a head entry a port is bounded by its last entry taken, marker or event, since no
    // later event of the port lies more than 31 TU below either. The watermark alone would go
    // stale on a port that sends a word every edge, and a token that far back wraps the slot
    // position into a symbol ahead of the drain.
    clock_gate u_recent0_gate (
        .clk_i         (clk_i),
        .rst_ni        (rst_ni),
        .enable_i      (in0_pop_o),
        .test_enable_i (scan_en_i),
        .clk_o         (recent0_clk)
    );

    clock_gate u_recent1_gate (
        .clk_i         (clk_i),
        .rst_ni        (rst_ni),
        .enable_i      (in1_pop_o),
        .test_enable_i (scan_en_i),
        .clk_o         (recent1_clk)
    );

    always_ff @(posedge recent0_clk) begin
        recent0_q <= in0_time_i;
    end

    always_ff @(posedge recent1_clk) begin
        recent1_q <= in1_time_i;
    end

    always_ff @(posedge clk_i or negedge rst_ni) begin
        if (!rst_ni) begin
            recent0_valid_q <= 1'b0;
            recent1_valid_q <= 1'b0;
        end else begin
            recent0_valid_q <= recent0_valid_q || in0_pop_o;
            recent1_valid_q <= recent1_valid_q || in1_pop_o;
        end
    end

    assign bound0           = in0_valid_i ? in0_time_i : recent0_q;
    assign bound1           = in1_valid_i ? in1_time_i : recent1_q;
    assign known0           = in0_valid_i || recent0_valid_q;
    assign known1           = in1_valid_i || recent1_valid_q;
    assign bound_difference = bound0 - bound1;

    always_comb begin
        safe_time = bound1;
        if (enabled0 && (!enabled1 || bound_difference[31])) begin
            safe_time = bound0;
        end
    end

    assign token = (enabled0 || enabled1) && (!enabled0 || known0) && (!enabled1 || known1);

    // OUTPUT
    always_ff @(posedge clk_i or negedge rst_ni) begin
        if (!rst_ni) begin
            out_valid_q <= 1'b0;
            out_token_q <= 1'b0;
        end else begin
            out_valid_q <= leave || token;
            out_token_q <= !leave;
        end
    end

    always_ff @(posedge clk_i) begin
        out_time_q <= leave0 ? in0_time_i
                    : leave1 ? in1_time_i
                    :          safe_time;
    end

    assign out_valid_o = out_valid_q;
    assign out_token_o = out_token_q;
    assign out_time_o  = out_time_q;

    // MERGED EVENTS
    clock_gate u_count_gate (
        .clk_i         (clk_i),
        .rst_ni        (rst_ni),
        .enable_i      (leave),
        .test_enable_i (scan_en_i),
        .clk_o         (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_ni) begin
        if (!rst_ni) begin
            merged_count_q <= '0;
        end else begin
            merged_count_q <= merged_count_q + 32'd1;
        end
    end

    assign merged_count_o = merged_count_q;

endmodule
