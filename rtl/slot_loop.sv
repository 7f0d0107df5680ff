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
    output logic        out_step_o,         // the element's time is far from the last one's
    output logic [12:0] out_slot_o,
    output logic [31:0] out_frac_o,
    output logic [31:0] out_error_o,
    output logic [26:0] freq_o
);

    localparam logic [31:0] SLOT_CENTRE = 32'h8000_0000;
    localparam logic [26:0] FREQ_MIN = 27'h200_0000;
    localparam logic [26:0] FREQ_MAX = 27'h400_0000;
    localparam logic [26:0] FREQ_RESET = 27'h400_0000;
    localparam int HISTORY = 5;

    // DIFFERENCE
    // A restart drops the elements in flight, and the element arriving with it belongs to the new loop.
    logic        started_q;
    logic [31:0] last_time_q;
    logic [31:0] last_token_time_q;       // last event time plus 31, the reference of a token
    logic        in_event;
    logic        in_first;
    logic [31:0] reference;
    logic [31:0] difference;
    logic [23:0] difference_sat;

    assign in_event = in_valid_i & ~in_token_i;
    assign in_first = in_event & (restart_i | ~started_q);
    assign reference = in_token_i ? last_token_time_q : last_time_q;

    prefix_adder #(
        .WIDTH (32)
    ) u_difference_adder (
        .a_i     (in_time_i),
        .b_i     (~reference),
        .carry_i (1'b1),
        .sum_o   (difference),
        .carry_o ()
    );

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

    // STEP
    // An element 2^17 TU or more after the last one, more than 2^13 TU before it, or after 2^14
    // cycles without one may lie 128 symbols or more from it, which positions modulo 256 symbols
    // cannot show, so the element is flagged and the re-binner ends the lock on it.
    logic [31:0] last_element_q;
    logic [31:0] element_step;
    logic [14:0] idle_q;
    logic        step_far;

    assign element_step = in_time_i - last_element_q;
    assign step_far = started_q & ~restart_i & (idle_q[14] | ~((element_step[31:17] == '0) | (element_step[31:13] == '1)));

    always_ff @(posedge clk_i or negedge rst_ni) begin
        if (!rst_ni) begin
            last_element_q <= '0;
            idle_q <= '0;
        end else begin
            if (in_valid_i) begin
                last_element_q <= in_time_i;
            end
            if (in_valid_i) begin
                idle_q <= '0;
            end else if (!idle_q[14]) begin
                idle_q <= idle_q + 15'd1;
            end
        end
    end

    logic        diff_valid_q;
    logic        diff_token_q;
    logic        diff_step_q;
    logic        diff_first_q;
    logic [23:0] diff_value_q;

    always_ff @(posedge clk_i or negedge rst_ni) begin
        if (!rst_ni) begin
            started_q <= 1'b0;
            last_time_q <= '0;
            last_token_time_q <= 32'd31;
            diff_valid_q <= 1'b0;
            diff_token_q <= 1'b0;
            diff_step_q <= 1'b0;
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
                last_token_time_q <= in_time_i + 32'd31;
            end
            diff_valid_q <= in_valid_i;
            diff_token_q <= in_token_i;
            diff_step_q <= step_far;
            diff_first_q <= in_first;
            diff_value_q <= difference_sat;
        end
    end

    // STAGE FLAGS
    // An update is an event other than the first of a start, the only elements that append to the F history.
    logic diff_update;
    logic partial_valid_q;
    logic partial_token_q;
    logic partial_step_q;
    logic partial_update_q;
    logic product_valid_q;
    logic product_token_q;
    logic product_step_q;
    logic product_update_q;
    logic operand_valid_q;
    logic operand_token_q;
    logic operand_step_q;
    logic operand_update_q;
    logic phase_new_q;                  // the output register holds an update's phase, so F is computed now
    logic [3:0] partial_kp_q;           // kp travels with the element, so the constant and the shift agree
    logic [3:0] product_kp_q;

    assign diff_update = diff_valid_q & ~diff_token_q & ~diff_first_q;

    always_ff @(posedge clk_i or negedge rst_ni) begin
        if (!rst_ni) begin
            partial_valid_q <= 1'b0;
            partial_token_q <= 1'b0;
            partial_step_q <= 1'b0;
            partial_update_q <= 1'b0;
            product_valid_q <= 1'b0;
            product_token_q <= 1'b0;
            product_step_q <= 1'b0;
            product_update_q <= 1'b0;
            operand_valid_q <= 1'b0;
            operand_token_q <= 1'b0;
            operand_step_q <= 1'b0;
            operand_update_q <= 1'b0;
            partial_kp_q <= '0;
            product_kp_q <= '0;
        end else begin
            partial_valid_q <= diff_valid_q & ~restart_i;
            partial_token_q <= diff_token_q;
            partial_step_q <= diff_step_q;
            partial_update_q <= diff_update & ~restart_i;
            product_valid_q <= partial_valid_q & ~restart_i;
            product_token_q <= partial_token_q;
            product_step_q <= partial_step_q;
            product_update_q <= partial_update_q & ~restart_i;
            operand_valid_q <= product_valid_q & ~restart_i;
            operand_token_q <= product_token_q;
            operand_step_q <= product_step_q;
            operand_update_q <= product_update_q & ~restart_i;
            partial_kp_q <= kp_i;
            product_kp_q <= partial_kp_q;
        end
    end

    // FREQUENCY HISTORY
    // Entry 0 is F of the newest update that is done. The element in the difference register needs F of
    // event n-5, so it skips one entry less for each update still in the product, phase or update cycle. The select
    // is registered a cycle ahead from the flags of the stages that the element will follow.
    logic [26:0]        freq_q [HISTORY];
    logic [HISTORY-1:0] history_select_q;   // one-hot
    logic [2:0]         updates_ahead;
    logic [26:0]        freq_select;

    assign updates_ahead = 3'(diff_update) + 3'(partial_update_q) + 3'(product_update_q) + 3'(operand_update_q);

    always_ff @(posedge clk_i or negedge rst_ni) begin
        if (!rst_ni) begin
            history_select_q <= HISTORY'(1) << (HISTORY - 1);
        end else if (restart_i) begin
            history_select_q <= HISTORY'(1) << (HISTORY - 1);
        end else begin
            history_select_q <= HISTORY'(1) << (3'(HISTORY - 1) - updates_ahead);
        end
    end

    always_comb begin
        freq_select = '0;
        for (int i = 0; i < HISTORY; i++) begin
            freq_select = freq_select | (freq_q[i] & {27{history_select_q[i]}});
        end
    end

    // PRODUCT
    // c = -(e >>> kp) with e = f - 2^31 is 2^(31-kp) - (f >> kp). The constant joins the product, which leaves a
    // logical shift in the loop and keeps the phase sum in [0, 2^33), so the carry into S is 0 or 1.
    logic [50:0] product;

    mult_pipe u_mult (
        .clk_i          (clk_i),
        .rst_ni         (rst_ni),
        .multiplier_i   (diff_value_q),
        .multiplicand_i (freq_select),
        .addend_i       (SLOT_CENTRE >> partial_kp_q),
        .product_o      (product)
    );

    // WHOLE SLOTS MODULO 5120
    // S is held as S / 1024 (0 to 4) over S mod 1024, so modulo 5120 only takes a residue of 5 in the top bits.
    // The upper nine bits of the whole slots have weights 16^k, 1 modulo 5, and -256, 4 modulo 5.
    logic [8:0]  whole_upper;
    logic [5:0]  nibble_sum;
    logic [4:0]  nibble_fold;
    logic [2:0]  whole_residue;
    logic [10:0] whole_lower_next;
    logic [12:0] whole_next;

    assign whole_upper = product[50:42];
    assign nibble_sum = {3'b0, whole_upper[8], 2'b0} + {2'b0, whole_upper[7:4]} + {2'b0, whole_upper[3:0]};
    assign nibble_fold = {3'b0, nibble_sum[5:4]} + {1'b0, nibble_sum[3:0]};

    always_comb begin
        if (nibble_fold >= 5'd15) begin
            whole_residue = 3'(nibble_fold - 5'd15);
        end else if (nibble_fold >= 5'd10) begin
            whole_residue = 3'(nibble_fold - 5'd10);
        end else if (nibble_fold >= 5'd5) begin
            whole_residue = 3'(nibble_fold - 5'd5);
        end else begin
            whole_residue = 3'(nibble_fold);
        end
    end

    assign whole_lower_next = {1'b0, product[41:32]} + 11'd1;
    assign whole_next = whole_lower_next[10] ? {(whole_residue == 3'd4) ? 3'd0 : whole_residue + 3'd1, 10'd0} : {whole_residue, whole_lower_next[9:0]};

    logic [31:0] operand_frac_q;
    logic [12:0] operand_whole_q;
    logic [12:0] operand_whole_next_q;   // whole slots plus one
    logic [3:0]  operand_kp_q;

    always_ff @(posedge clk_i or negedge rst_ni) begin
        if (!rst_ni) begin
            operand_frac_q <= '0;
            operand_whole_q <= '0;
            operand_whole_next_q <= 13'd1;
            operand_kp_q <= '0;
        end else begin
            operand_frac_q <= product[31:0];
            operand_whole_q <= {whole_residue, product[41:32]};
            operand_whole_next_q <= whole_next;
            operand_kp_q <= product_kp_q;
        end
    end

    // LOOP STATE
    // The output register takes every sum without an enable and is the loop state after an event. After a token or
    // an empty cycle the state comes from the held copy, so the hold is a select at the start of the loop.
    logic [12:0] out_slot_q;
    logic [31:0] out_frac_q;
    logic        out_event_q;
    logic [12:0] held_slot_q;
    logic [31:0] held_frac_q;
    logic [12:0] slot_q;
    logic [31:0] frac_q;

    assign slot_q = out_event_q ? out_slot_q : held_slot_q;
    assign frac_q = out_event_q ? out_frac_q : held_frac_q;

    // PHASE ACCUMULATOR
    // f + pf + ~(f >> kp) + 1 is the phase sum plus 2^32, with the +1 in the free low bit of the carry vector.
    logic [31:0] frac_shifted;
    logic [31:0] addend_correction;
    logic [31:0] partial_sum;
    logic [32:0] partial_carry;
    logic [31:0] frac_next;
    logic        frac_carry;

    assign frac_shifted = frac_q >> operand_kp_q;

    assign addend_correction = ~frac_shifted;
    assign partial_sum = frac_q ^ operand_frac_q ^ addend_correction;
    assign partial_carry = {(frac_q & operand_frac_q) | (frac_q & addend_correction) | (operand_frac_q & addend_correction), 1'b1};

    prefix_adder #(
        .WIDTH (32)
    ) u_frac_adder (
        .a_i     (partial_sum),
        .b_i     (partial_carry[31:0]),
        .carry_i (1'b0),
        .sum_o   (frac_next),
        .carry_o (frac_carry)
    );

    // SLOT UPDATE
    // Both slot candidates are ready before the fraction's carry. The two carries out of bit 31 sum to 1 or 2,
    // and 2 means one more whole slot.
    logic [12:0] slot_candidate [2];
    logic [12:0] slot_next;

    always_comb begin
        for (int j = 0; j < 2; j++) begin
            logic [12:0] whole;
            logic [10:0] lower;
            logic [3:0]  upper;

            whole = (j == 0) ? operand_whole_q : operand_whole_next_q;
            lower = {1'b0, slot_q[9:0]} + {1'b0, whole[9:0]};
            upper = {1'b0, slot_q[12:10]} + {1'b0, whole[12:10]} + 4'(lower[10]);
            slot_candidate[j] = {upper >= 4'd5 ? 3'(upper - 4'd5) : upper[2:0], lower[9:0]};
        end
    end

    assign slot_next = (partial_carry[32] & frac_carry) ? slot_candidate[1] : slot_candidate[0];

    // The first event of a start meets S = 0 and f = 2^31 left by the restart or reset, and its difference is
    // zero, so the same sum gives it the centre of slot 0.
    logic out_valid_q;
    logic out_token_q;
    logic out_step_q;

    always_ff @(posedge clk_i or negedge rst_ni) begin
        if (!rst_ni) begin
            out_slot_q <= '0;
            out_frac_q <= SLOT_CENTRE;
        end else begin
            out_slot_q <= slot_next;
            out_frac_q <= frac_next;
        end
    end

    always_ff @(posedge clk_i or negedge rst_ni) begin
        if (!rst_ni) begin
            held_slot_q <= '0;
            held_frac_q <= SLOT_CENTRE;
            out_event_q <= 1'b0;
            phase_new_q <= 1'b0;
            out_valid_q <= 1'b0;
            out_token_q <= 1'b0;
            out_step_q <= 1'b0;
        end else if (restart_i) begin
            held_slot_q <= '0;
            held_frac_q <= SLOT_CENTRE;
            out_event_q <= 1'b0;
            phase_new_q <= 1'b0;
            out_valid_q <= 1'b0;
        end else begin
            held_slot_q <= slot_q;
            held_frac_q <= frac_q;
            out_event_q <= operand_valid_q & ~operand_token_q;
            phase_new_q <= operand_update_q;
            out_valid_q <= operand_valid_q;
            out_token_q <= operand_token_q;
            out_step_q <= operand_step_q;
        end
    end

    // FREQUENCY UPDATE
    // F_n takes the cycle after the phase of event n and reads e_n from the output register. The clamp compares the
    // step with F - 2^25 and F - 2^26, kept with F, so it runs beside the subtraction instead of after it.
    logic [4:0]         ki_q;
    logic [31:0]        out_error;
    logic signed [31:0] freq_step;
    logic signed [27:0] margin_low_q;      // F_(n-1) - 2^25
    logic signed [27:0] margin_high_q;     // F_(n-1) - 2^26
    logic [26:0]        freq_raw;
    logic               freq_below;
    logic               freq_above;
    logic [26:0]        freq_fresh;
    logic signed [27:0] margin_low_fresh;
    logic signed [27:0] margin_high_fresh;

    assign out_error = {~out_frac_q[31], out_frac_q[30:0]};
    assign freq_step = $signed(out_error) >>> ki_q;
    assign freq_below = freq_step > 32'(margin_low_q);
    assign freq_above = freq_step < 32'(margin_high_q);

    prefix_adder #(
        .WIDTH (27)
    ) u_freq_adder (
        .a_i     (freq_q[0]),
        .b_i     (~freq_step[26:0]),
        .carry_i (1'b1),
        .sum_o   (freq_raw),
        .carry_o ()
    );

    // Within the range F - 2^25 is F[26] over F[24:0], and F - 2^26 is F[24:0] minus 2^25, or zero at F = 2^26
    // where F[24:0] is zero too.
    always_comb begin
        if (freq_below) begin
            freq_fresh = FREQ_MIN;
            margin_low_fresh = '0;
            margin_high_fresh = -28'sh200_0000;
        end else if (freq_above) begin
            freq_fresh = FREQ_MAX;
            margin_low_fresh = 28'sh200_0000;
            margin_high_fresh = '0;
        end else begin
            freq_fresh = freq_raw;
            margin_low_fresh = {2'b0, freq_raw[26], freq_raw[24:0]};
            margin_high_fresh = {{3{~freq_raw[26]}}, freq_raw[24:0]};
        end
    end

    // An update still in flight from before a restart is overwritten by the first event's F0.
    always_ff @(posedge clk_i or negedge rst_ni) begin
        if (!rst_ni) begin
            ki_q <= '0;
            margin_low_q <= $signed({1'b0, FREQ_RESET}) - 28'sh200_0000;
            margin_high_q <= $signed({1'b0, FREQ_RESET}) - 28'sh400_0000;
            for (int i = 0; i < HISTORY; i++) begin
                freq_q[i] <= FREQ_RESET;
            end
        end else begin
            ki_q <= ki_i;
            if (in_first) begin
                margin_low_q <= $signed({1'b0, freq_init_i}) - 28'sh200_0000;
                margin_high_q <= $signed({1'b0, freq_init_i}) - 28'sh400_0000;
                for (int i = 0; i < HISTORY; i++) begin
                    freq_q[i] <= freq_init_i;
                end
            end else if (phase_new_q) begin
                margin_low_q <= margin_low_fresh;
                margin_high_q <= margin_high_fresh;
                freq_q[0] <= freq_fresh;
                for (int i = 1; i < HISTORY; i++) begin
                    freq_q[i] <= freq_q[i-1];
                end
            end
        end
    end

    // OUTPUTS
    assign out_valid_o = out_valid_q;
    assign out_token_o = out_token_q;
    assign out_step_o = out_step_q;
    assign out_slot_o = out_slot_q;
    assign out_frac_o = out_frac_q;
    assign out_error_o = out_error;
    assign freq_o = freq_q[0];

endmodule
