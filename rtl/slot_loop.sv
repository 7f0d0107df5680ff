// Slot clock loop that gives every merged event and time token its slot phase.
module slot_loop (
    input  logic        clk_i,
    input  logic        rst_ni,
    input  logic        restart_i,
    input  logic [26:0] freq_init_i,
    input  logic [3:0]  kp_i,
    input  logic [4:0]  ki_i,
    input  logic        in_valid_i,
    input  logic        in_token_i,
    input  logic [31:0] in_time_i,
    output logic        out_valid_o,
    output logic        out_token_o,
    output logic [12:0] out_slot_o,
    output logic [31:0] out_frac_o,
    output logic [31:0] out_error_o,
    output logic [26:0] freq_o
);

    localparam logic [31:0] SLOT_CENTRE = 32'h8000_0000;
    localparam logic [26:0] FREQ_MIN = 27'h200_0000;
    localparam logic [26:0] FREQ_MAX = 27'h400_0000;
    localparam logic [26:0] FREQ_RESET = 27'h400_0000;

    // PHASE STATE
    logic [12:0] slot_q;
    logic [31:0] frac_q;
    logic        phase_new_q;         // an event other than the first took the phase last cycle
    logic [31:0] phase_error;

    assign phase_error = {~frac_q[31], frac_q[30:0]};

    // DIFFERENCE
    // A restart drops the elements in flight, and the element arriving with it belongs to the new loop.
    logic        started_q;
    logic [31:0] last_time_q;
    logic        in_event;
    logic        in_first;
    logic [31:0] token_offset;
    logic [31:0] difference;
    logic [23:0] difference_sat;

    assign in_event = in_valid_i & ~in_token_i;
    assign in_first = in_event & (restart_i | ~started_q);
    assign token_offset = in_token_i ? 32'd31 : 32'd0;
    assign difference = in_time_i - last_time_q - token_offset;

    // A token before the first event has no reference time, so it is placed at the start position.
    always_comb begin
        if (restart_i || !started_q) begin
            difference_sat = '0;
        end else if (difference[31:23] == '0 || difference[31:23] == '1) begin
            difference_sat = difference[23:0];
        end else if (difference[31]) begin
            difference_sat = 24'h80_0000;
        end else begin
            difference_sat = 24'h7f_ffff;
        end
    end

    logic        diff_valid_q;
    logic        diff_token_q;
    logic        diff_first_q;
    logic [23:0] diff_value_q;

    always_ff @(posedge clk_i or negedge rst_ni) begin
        if (!rst_ni) begin
            started_q <= 1'b0;
            last_time_q <= '0;
            diff_valid_q <= 1'b0;
            diff_token_q <= 1'b0;
            diff_first_q <= 1'b0;
            diff_value_q <= '0;
        end else begin
            if (restart_i) begin
                started_q <= in_event;
            end else if (in_event) begin
                started_q <= 1'b1;
            end
            if (in_event) begin
                last_time_q <= in_time_i;
            end
            diff_valid_q <= in_valid_i;
            diff_token_q <= in_token_i;
            diff_first_q <= in_first;
            diff_value_q <= difference_sat;
        end
    end

    // FREQUENCY UPDATE
    logic        [26:0] freq_q [3];   // F of the newest three events with a finished phase, newest first
    logic signed [31:0] freq_step;
    logic        [33:0] freq_raw;
    logic        [26:0] freq_fresh;

    assign freq_step = $signed(phase_error) >>> ki_i;

    prefix_adder #(
        .WIDTH (34)
    ) u_freq_adder (
        .a_i     ({7'b0, freq_q[0]}),
        .b_i     (~{{2{freq_step[31]}}, freq_step}),
        .carry_i (1'b1),
        .sum_o   (freq_raw),
        .carry_o ()
    );

    always_comb begin
        if ($signed(freq_raw) < $signed({7'b0, FREQ_MIN})) begin
            freq_fresh = FREQ_MIN;
        end else if ($signed(freq_raw) > $signed({7'b0, FREQ_MAX})) begin
            freq_fresh = FREQ_MAX;
        end else begin
            freq_fresh = freq_raw[26:0];
        end
    end

    // FREQUENCY OF EVENT n-3
    logic        op_valid_q;
    logic        op_token_q;
    logic        op_first_q;
    logic        prod_valid_q;
    logic        prod_token_q;
    logic        prod_first_q;
    logic [1:0]  events_ahead;
    logic [26:0] freq_select;

    // Events still in the product or phase stage have no F yet, so the element entering the product looks further back.
    // With back-to-back events, F of event n-3 is computed in this cycle from the phase taken in the last one.
    assign events_ahead = {1'b0, op_valid_q & ~op_token_q} + {1'b0, prod_valid_q & ~prod_token_q};

    always_comb begin
        case (events_ahead)
            2'd2: freq_select = phase_new_q ? freq_fresh : freq_q[0];
            2'd1: freq_select = phase_new_q ? freq_q[0] : freq_q[1];
            default: freq_select = phase_new_q ? freq_q[1] : freq_q[2];
        endcase
    end

    always_ff @(posedge clk_i or negedge rst_ni) begin
        if (!rst_ni) begin
            for (int i = 0; i < 3; i++) begin
                freq_q[i] <= FREQ_RESET;
            end
        end else if (in_first) begin
            for (int i = 0; i < 3; i++) begin
                freq_q[i] <= freq_init_i;
            end
        end else if (phase_new_q) begin
            freq_q[0] <= freq_fresh;
            freq_q[1] <= freq_q[0];
            freq_q[2] <= freq_q[1];
        end
    end

    // PRODUCT
    logic [50:0] product;

    mult_pipe u_mult (
        .clk_i          (clk_i),
        .rst_ni         (rst_ni),
        .multiplier_i   (diff_value_q),
        .multiplicand_i (freq_select),
        .product_o      (product)
    );

    always_ff @(posedge clk_i or negedge rst_ni) begin
        if (!rst_ni) begin
            op_valid_q <= 1'b0;
            op_token_q <= 1'b0;
            op_first_q <= 1'b0;
            prod_valid_q <= 1'b0;
            prod_token_q <= 1'b0;
            prod_first_q <= 1'b0;
        end else begin
            op_valid_q <= diff_valid_q & ~restart_i;
            op_token_q <= diff_token_q;
            op_first_q <= diff_first_q;
            prod_valid_q <= op_valid_q & ~restart_i;
            prod_token_q <= op_token_q;
            prod_first_q <= op_first_q;
        end
    end

    // WHOLE SLOTS MODULO 5120
    // 5120 is 5 * 1024, and 16 is 1 and -256 is 4 modulo 5, so the residue of the upper nine bits is a nibble sum.
    logic [8:0]  whole_upper;
    logic [5:0]  nibble_sum;
    logic [4:0]  nibble_fold;
    logic [2:0]  upper_residue;
    logic [12:0] whole_mod;
    logic [13:0] slot_base;

    assign whole_upper = product[50:42];
    assign nibble_sum = {3'b0, whole_upper[8], 2'b0} + {2'b0, whole_upper[7:4]} + {2'b0, whole_upper[3:0]};
    assign nibble_fold = {3'b0, nibble_sum[5:4]} + {1'b0, nibble_sum[3:0]};

    always_comb begin
        if (nibble_fold >= 5'd15) begin
            upper_residue = 3'(nibble_fold - 5'd15);
        end else if (nibble_fold >= 5'd10) begin
            upper_residue = 3'(nibble_fold - 5'd10);
        end else if (nibble_fold >= 5'd5) begin
            upper_residue = 3'(nibble_fold - 5'd5);
        end else begin
            upper_residue = 3'(nibble_fold);
        end
    end

    assign whole_mod = {upper_residue, product[41:32]};
    assign slot_base = {1'b0, slot_q} + {1'b0, whole_mod};

    function automatic logic [12:0] wrap_slot(logic signed [14:0] position);
        if (position < 0) begin
            return 13'(position + 15'sd5120);
        end else if (position >= 15'sd10240) begin
            return 13'(position - 15'sd10240);
        end else if (position >= 15'sd5120) begin
            return 13'(position - 15'sd5120);
        end
        return 13'(position);
    endfunction

    // PHASE ACCUMULATOR
    // The proportional term is negated as inverted bits plus the free low bit of the carry vector.
    logic signed [31:0] proportional;
    logic        [34:0] addend_frac;
    logic        [34:0] addend_product;
    logic        [34:0] addend_correction;
    logic        [34:0] partial_sum;
    logic        [34:0] partial_carry;
    logic        [31:0] frac_next;
    logic               frac_carry;

    assign proportional = $signed(phase_error) >>> kp_i;
    assign addend_frac = {3'b0, frac_q};
    assign addend_product = {3'b0, product[31:0]};
    assign addend_correction = ~{{3{proportional[31]}}, proportional};
    assign partial_sum = addend_frac ^ addend_product ^ addend_correction;
    assign partial_carry = {(addend_frac[33:0] & addend_product[33:0]) | (addend_frac[33:0] & addend_correction[33:0]) | (addend_product[33:0] & addend_correction[33:0]), 1'b1};

    prefix_adder #(
        .WIDTH (32)
    ) u_frac_adder (
        .a_i     (partial_sum[31:0]),
        .b_i     (partial_carry[31:0]),
        .carry_i (1'b0),
        .sum_o   (frac_next),
        .carry_o (frac_carry)
    );

    // SLOT UPDATE
    // Both slot results are ready before the fraction's carry, which then only selects one (-1 to 2 whole slots).
    logic [2:0]  whole_step;
    logic [2:0]  whole_step_carry;
    logic [12:0] slot_step [4];
    logic [12:0] slot_without_carry;
    logic [12:0] slot_with_carry;
    logic [12:0] slot_next;

    assign whole_step = partial_sum[34:32] + partial_carry[34:32];
    assign whole_step_carry = whole_step + 3'd1;

    always_comb begin
        slot_step[0] = wrap_slot($signed({1'b0, slot_base}) - 15'sd1);
        slot_step[1] = wrap_slot($signed({1'b0, slot_base}));
        slot_step[2] = wrap_slot($signed({1'b0, slot_base}) + 15'sd1);
        slot_step[3] = wrap_slot($signed({1'b0, slot_base}) + 15'sd2);
    end

    function automatic logic [12:0] pick_slot(logic [2:0] step, logic [12:0] down, logic [12:0] same, logic [12:0] up, logic [12:0] up_two);
        case (step)
            3'b111: return down;
            3'b001: return up;
            3'b010: return up_two;
            default: return same;
        endcase
    endfunction

    assign slot_without_carry = pick_slot(whole_step, slot_step[0], slot_step[1], slot_step[2], slot_step[3]);
    assign slot_with_carry = pick_slot(whole_step_carry, slot_step[0], slot_step[1], slot_step[2], slot_step[3]);
    assign slot_next = frac_carry ? slot_with_carry : slot_without_carry;

    logic        out_valid_q;
    logic        out_token_q;
    logic [12:0] out_slot_q;
    logic [31:0] out_frac_q;

    always_ff @(posedge clk_i or negedge rst_ni) begin
        if (!rst_ni) begin
            slot_q <= '0;
            frac_q <= SLOT_CENTRE;
            phase_new_q <= 1'b0;
            out_valid_q <= 1'b0;
            out_token_q <= 1'b0;
            out_slot_q <= '0;
            out_frac_q <= SLOT_CENTRE;
        end else if (restart_i) begin
            slot_q <= '0;
            frac_q <= SLOT_CENTRE;
            phase_new_q <= 1'b0;
            out_valid_q <= 1'b0;
        end else begin
            phase_new_q <= prod_valid_q & ~prod_token_q & ~prod_first_q;
            out_valid_q <= prod_valid_q;
            if (prod_valid_q) begin
                out_token_q <= prod_token_q;
                out_slot_q <= prod_first_q ? 13'd0 : slot_next;
                out_frac_q <= prod_first_q ? SLOT_CENTRE : frac_next;
            end
            if (prod_valid_q && !prod_token_q) begin
                slot_q <= prod_first_q ? 13'd0 : slot_next;
                frac_q <= prod_first_q ? SLOT_CENTRE : frac_next;
            end
        end
    end

    // OUTPUTS
    assign out_valid_o = out_valid_q;
    assign out_token_o = out_token_q;
    assign out_slot_o = out_slot_q;
    assign out_frac_o = out_frac_q;
    assign out_error_o = {~out_frac_q[31], out_frac_q[30:0]};
    assign freq_o = freq_q[0];

endmodule
