// Symbol boundary lock, and the symbol and data slot of every event under it.
module symbol_lock #(
    parameter int HYPOTHESES = 40
) (
    input  logic        clk_i,
    input  logic        rst_ni,
    input  logic        scan_en_i,
    input  logic        restart_i,
    input  logic [3:0]  lock_window_i,
    input  logic [15:0] lock_thresh_i,
    input  logic [15:0] slot_thresh_i,
    input  logic        in_valid_i,
    input  logic        in_token_i,
    input  logic        in_step_i,
    input  logic [12:0] in_slot_i,
    input  logic [31:0] in_frac_i,
    input  logic [31:0] in_error_i,
    output logic        out_valid_o,
    output logic        out_event_o,
    output logic        out_step_o,
    output logic        out_count_o,
    output logic [7:0]  out_symbol_o,
    output logic [3:0]  out_slot_o,
    output logic        out_bound_valid_o,
    output logic [7:0]  out_bound_o,
    output logic        out_lock_start_o,
    output logic        out_lock_end_o,
    input  logic        overrun_i,          // the re-binner has ended the lock
    output logic        lock_sym_o,
    output logic        lock_slot_o,
    output logic [6:0]  hyp_o,
    output logic        locked_o
);

    localparam int H = HYPOTHESES;
    localparam int FIFTH = H / 5;                 // hypotheses in four slots, the guard width
    localparam int MARGIN = (H + 9) / 10;         // two slots in hypothesis units, rounded up
    localparam int EFFECT_INDEX = 128;            // event of the next window that takes the decision
    localparam logic signed [8:0] H_SIGNED = 9'(H);
    localparam logic signed [8:0] MARGIN_SIGNED = 9'(MARGIN);

    // SYMBOL AND SLOT OF THE POSITION
    // S / 20 is (S / 4) / 5, taken as a multiply by 3277 / 2^14, exact below 1280.
    logic [10:0] quarter;
    logic [22:0] quarter_scaled;
    logic [7:0]  symbol_of_slot;
    logic [5:0]  nibble_sum;
    logic [4:0]  nibble_fold;
    logic [2:0]  quarter_residue;
    logic [31:0] error_magnitude;

    assign quarter = in_slot_i[12:2];
    assign quarter_scaled = {12'b0, quarter} * 23'd3277;
    assign symbol_of_slot = quarter_scaled[21:14];
    assign nibble_sum = {3'b0, quarter[10:8]} + {2'b0, quarter[7:4]} + {2'b0, quarter[3:0]};
    assign nibble_fold = {3'b0, nibble_sum[5:4]} + {1'b0, nibble_sum[3:0]};
    assign error_magnitude = in_error_i[31] ? -in_error_i : in_error_i;

    always_comb begin
        if (nibble_fold >= 5'd15) begin
            quarter_residue = 3'(nibble_fold - 5'd15);
        end else if (nibble_fold >= 5'd10) begin
            quarter_residue = 3'(nibble_fold - 5'd10);
        end else if (nibble_fold >= 5'd5) begin
            quarter_residue = 3'(nibble_fold - 5'd5);
        end else begin
            quarter_residue = 3'(nibble_fold);
        end
    end

    logic        split_valid_q;
    logic        split_token_q;
    logic        split_step_q;
    logic [7:0]  split_symbol_q;
    logic [4:0]  split_slot_q;
    logic [15:0] split_frac_q;
    logic [11:0] split_error_q;

    always_ff @(posedge clk_i or negedge rst_ni) begin
        if (!rst_ni) begin
            split_valid_q <= 1'b0;
            split_token_q <= 1'b0;
            split_step_q <= 1'b0;
            split_symbol_q <= '0;
            split_slot_q <= '0;
            split_frac_q <= '0;
            split_error_q <= '0;
        end else begin
            split_valid_q <= in_valid_i & ~restart_i;
            split_token_q <= in_token_i;
            split_step_q <= in_step_i;
            split_symbol_q <= symbol_of_slot;
            split_slot_q <= {quarter_residue, in_slot_i[1:0]};
            split_frac_q <= in_frac_i[31:16];
            split_error_q <= error_magnitude[31:20];
        end
    end

    // POSITION IN THE SYMBOL
    // H is a multiple of 5, so G mod H = ((S mod 20) * 2^16 + f[31:16]) * (H / 5) / 2^18 needs no division.
    logic [25:0] offset_scaled;
    logic [6:0]  offset;

    assign offset_scaled = {split_slot_q, split_frac_q} * 26'(FIFTH);
    assign offset = 7'(offset_scaled[25:18]);

    logic        place_valid_q;
    logic        place_token_q;
    logic        place_step_q;
    logic [7:0]  place_symbol_q;
    logic [6:0]  place_offset_q;
    logic [11:0] place_error_q;

    always_ff @(posedge clk_i or negedge rst_ni) begin
        if (!rst_ni) begin
            place_valid_q <= 1'b0;
            place_token_q <= 1'b0;
            place_step_q <= 1'b0;
            place_symbol_q <= '0;
            place_offset_q <= '0;
            place_error_q <= '0;
        end else begin
            place_valid_q <= split_valid_q & ~restart_i;
            place_token_q <= split_token_q;
            place_step_q <= split_step_q;
            place_symbol_q <= split_symbol_q;
            place_offset_q <= offset;
            place_error_q <= split_error_q;
        end
    end

    // GUARD HITS
    // Hypothesis h sees a guard slot when (G - h) mod H >= 4H/5, that is for h = G+1 .. G+H/5 modulo H.
    logic          place_event;
    logic [H-1:0]  at_or_above;
    logic [H-1:0]  guard_hit;

    assign place_event = place_valid_q & ~place_token_q;

    always_comb begin
        for (int j = 0; j < H; j++) begin
            at_or_above[j] = place_offset_q >= 7'(j);
        end
        for (int h = 0; h < H; h++) begin
            if (h >= FIFTH) begin
                guard_hit[h] = at_or_above[h-FIFTH] & ~at_or_above[h];
            end else begin
                guard_hit[h] = ~at_or_above[h] | at_or_above[h-FIFTH+H];
            end
        end
    end

    // WINDOW
    logic [3:0]  window_log;
    logic [14:0] window_last;
    logic [14:0] window_count_q;
    logic        window_end;

    assign window_log = lock_window_i < 4'd8 ? 4'd8 : lock_window_i;
    assign window_last = 15'((32'd1 << window_log) - 32'd1);
    assign window_end = place_event & (window_count_q >= window_last);

    // GUARD COUNTERS
    logic [15:0] guard_count_q [H];
    logic [15:0] guard_count_next [H];
    logic [15:0] snapshot_q [H];
    logic        count_enable;
    logic        count_clk;
    logic        snapshot_clk;

    always_comb begin
        for (int h = 0; h < H; h++) begin
            if (guard_hit[h] && guard_count_q[h] != 16'hffff) begin
                guard_count_next[h] = guard_count_q[h] + 16'd1;
            end else begin
                guard_count_next[h] = guard_count_q[h];
            end
        end
    end

    // The counters, the window count and the error sum change only on an event or a restart.
    assign count_enable = place_event | restart_i;

    clock_gate u_count_gate (
        .clk_i         (clk_i),
        .rst_ni        (rst_ni),
        .enable_i      (count_enable),
        .test_enable_i (scan_en_i),
        .clk_o         (count_clk)
    );

    clock_gate u_snapshot_gate (
        .clk_i         (clk_i),
        .rst_ni        (rst_ni),
        .enable_i      (window_end),
        .test_enable_i (scan_en_i),
        .clk_o         (snapshot_clk)
    );

    always_ff @(posedge count_clk or negedge rst_ni) begin
        if (!rst_ni) begin
            for (int h = 0; h < H; h++) begin
                guard_count_q[h] <= '0;
            end
        end else if (restart_i || window_end) begin
            for (int h = 0; h < H; h++) begin
                guard_count_q[h] <= '0;
            end
        end else begin
            for (int h = 0; h < H; h++) begin
                guard_count_q[h] <= guard_count_next[h];
            end
        end
    end

    always_ff @(posedge snapshot_clk or negedge rst_ni) begin
        if (!rst_ni) begin
            for (int h = 0; h < H; h++) begin
                snapshot_q[h] <= '0;
            end
        end else begin
            for (int h = 0; h < H; h++) begin
                snapshot_q[h] <= guard_count_next[h];
            end
        end
    end

    // SLOT LOCK
    logic [26:0] error_sum_q;
    logic [26:0] error_sum_next;
    logic [26:0] error_mean;
    logic        lock_slot_q;

    assign error_sum_next = error_sum_q + {15'b0, place_error_q};
    assign error_mean = error_sum_next >> window_log;

    always_ff @(posedge count_clk or negedge rst_ni) begin
        if (!rst_ni) begin
            window_count_q <= '0;
            error_sum_q <= '0;
        end else if (restart_i || window_end) begin
            window_count_q <= '0;
            error_sum_q <= '0;
        end else begin
            window_count_q <= window_count_q + 15'd1;
            error_sum_q <= error_sum_next;
        end
    end

    always_ff @(posedge clk_i or negedge rst_ni) begin
        if (!rst_ni) begin
            lock_slot_q <= 1'b0;
        end else if (restart_i) begin
            lock_slot_q <= 1'b0;
        end else if (window_end) begin
            lock_slot_q <= error_mean < {11'b0, slot_thresh_i};
        end
    end

    // SEARCH
    // One hypothesis a cycle on the snapshot, so the search ends well inside the 128 events before the decision applies.
    logic        search_busy_q;
    logic        search_done_q;
    logic [6:0]  search_index_q;
    logic [15:0] search_value;
    logic [15:0] best_count_q;
    logic [6:0]  best_hyp_q;
    logic [15:0] lock_hyp_count_q;
    logic [6:0]  lock_hyp_q;

    logic        search_enable;
    logic        search_clk;

    assign search_value = snapshot_q[search_index_q];
    assign search_enable = window_end | search_busy_q | restart_i;

    clock_gate u_search_gate (
        .clk_i         (clk_i),
        .rst_ni        (rst_ni),
        .enable_i      (search_enable),
        .test_enable_i (scan_en_i),
        .clk_o         (search_clk)
    );

    always_ff @(posedge clk_i or negedge rst_ni) begin
        if (!rst_ni) begin
            search_busy_q <= 1'b0;
            search_done_q <= 1'b0;
        end else if (restart_i) begin
            search_busy_q <= 1'b0;
            search_done_q <= 1'b0;
        end else begin
            search_done_q <= !window_end && search_busy_q && search_index_q == 7'(H - 1);
            if (window_end) begin
                search_busy_q <= 1'b1;
            end else if (search_busy_q && search_index_q == 7'(H - 1)) begin
                search_busy_q <= 1'b0;
            end
        end
    end

    always_ff @(posedge search_clk or negedge rst_ni) begin
        if (!rst_ni) begin
            search_index_q <= '0;
            best_count_q <= '0;
            best_hyp_q <= '0;
            lock_hyp_count_q <= '0;
        end else if (restart_i || window_end) begin
            search_index_q <= '0;
        end else begin
            if (search_index_q == 7'd0 || search_value < best_count_q) begin
                best_count_q <= search_value;
                best_hyp_q <= search_index_q;
            end
            if (search_index_q == lock_hyp_q) begin
                lock_hyp_count_q <= search_value;
            end
            if (search_index_q != 7'(H - 1)) begin
                search_index_q <= search_index_q + 7'd1;
            end
        end
    end

    // DECISION
    logic       locked_q;
    logic       previous_valid_q;          // a decision has been made since the start
    logic       previous_clear_q;          // previous h* had g* <= LOCK_THRESH
    logic [6:0] previous_hyp_q;            // previous h*
    logic       previous_over_q;           // count of h_lock exceeded LOCK_THRESH in the previous window
    logic       pending_q;
    logic       pending_locked_q;
    logic [6:0] pending_hyp_q;
    logic       best_clear;
    logic       decide_lock;
    logic       decide_unlock;
    logic       lock_hyp_over;

    assign best_clear = best_count_q <= lock_thresh_i;
    assign lock_hyp_over = lock_hyp_count_q > lock_thresh_i;
    assign decide_lock = ~locked_q & best_clear & previous_valid_q & previous_clear_q & (best_hyp_q == previous_hyp_q);
    assign decide_unlock = locked_q & lock_hyp_over & previous_over_q;

    always_ff @(posedge clk_i or negedge rst_ni) begin
        if (!rst_ni) begin
            previous_valid_q <= 1'b0;
            previous_clear_q <= 1'b0;
            previous_hyp_q <= '0;
            previous_over_q <= 1'b0;
            pending_q <= 1'b0;
            pending_locked_q <= 1'b0;
            pending_hyp_q <= '0;
        end else if (restart_i) begin
            previous_valid_q <= 1'b0;
            previous_clear_q <= 1'b0;
            previous_over_q <= 1'b0;
            pending_q <= 1'b0;
        end else begin
            if (search_done_q) begin
                previous_valid_q <= 1'b1;
                previous_clear_q <= best_clear;
                previous_hyp_q <= best_hyp_q;
                pending_q <= 1'b1;
                if (decide_lock) begin
                    previous_over_q <= 1'b0;
                    pending_locked_q <= 1'b1;
                    pending_hyp_q <= best_hyp_q;
                end else if (locked_q && !decide_unlock) begin
                    previous_over_q <= lock_hyp_over;
                    pending_locked_q <= 1'b1;
                    pending_hyp_q <= lock_hyp_q;
                end else begin
                    previous_over_q <= 1'b0;
                    pending_locked_q <= 1'b0;
                    pending_hyp_q <= best_hyp_q;
                end
            end else if (place_event && window_count_q == 15'(EFFECT_INDEX)) begin
                pending_q <= 1'b0;
            end

            // A decision to stay locked that meets or follows an overrun does not restore the lock.
            if (overrun_i) begin
                pending_locked_q <= 1'b0;
            end
        end
    end

    // LOCK STATE
    // h_lock keeps its value after a loss, so the event that ends the lock is still mapped under it.
    logic       effect;
    logic       element_locked;
    logic [6:0] element_hyp;
    logic       element_start;
    logic       element_end;
    logic [6:0] status_hyp_q;

    assign effect = place_event & pending_q & (window_count_q == 15'(EFFECT_INDEX));
    assign element_start = effect & ~locked_q & pending_locked_q;
    assign element_end = effect & locked_q & ~pending_locked_q;
    assign element_locked = effect ? pending_locked_q : locked_q;
    assign element_hyp = element_start ? pending_hyp_q : lock_hyp_q;

    always_ff @(posedge clk_i or negedge rst_ni) begin
        if (!rst_ni) begin
            locked_q <= 1'b0;
            lock_hyp_q <= '0;
            status_hyp_q <= '0;
        end else if (restart_i) begin
            locked_q <= 1'b0;
            lock_hyp_q <= '0;
            status_hyp_q <= '0;
        end else if (overrun_i) begin
            locked_q <= 1'b0;
        end else if (effect) begin
            locked_q <= pending_locked_q;
            status_hyp_q <= pending_hyp_q;
            if (element_start) begin
                lock_hyp_q <= pending_hyp_q;
            end
        end
    end

    logic       map_valid_q;
    logic       map_event_q;
    logic       map_step_q;
    logic       map_locked_q;
    logic       map_start_q;
    logic       map_end_q;
    logic [6:0] map_hyp_q;
    logic [7:0] map_symbol_q;
    logic [6:0] map_offset_q;

    always_ff @(posedge clk_i or negedge rst_ni) begin
        if (!rst_ni) begin
            map_valid_q <= 1'b0;
            map_event_q <= 1'b0;
            map_step_q <= 1'b0;
            map_locked_q <= 1'b0;
            map_start_q <= 1'b0;
            map_end_q <= 1'b0;
            map_hyp_q <= '0;
            map_symbol_q <= '0;
            map_offset_q <= '0;
        end else begin
            map_valid_q <= place_valid_q & ~restart_i;
            map_event_q <= place_event;
            map_step_q <= place_step_q;
            map_locked_q <= element_locked;
            map_start_q <= element_start;
            map_end_q <= element_end;
            map_hyp_q <= element_hyp;
            map_symbol_q <= place_symbol_q;
            map_offset_q <= place_offset_q;
        end
    end

    // MAPPING UNDER h_lock
    logic signed [8:0] offset_from_boundary;
    logic        [6:0] offset_in_symbol;
    logic        [7:0] symbol;
    logic        [4:0] data_slot;
    logic signed [8:0] bound_offset;
    logic        [7:0] bound_symbol;

    assign offset_from_boundary = $signed({2'b0, map_offset_q}) - $signed({2'b0, map_hyp_q});
    assign offset_in_symbol = offset_from_boundary < 0 ? 7'(offset_from_boundary + H_SIGNED) : 7'(offset_from_boundary);
    assign symbol = offset_from_boundary < 0 ? map_symbol_q - 8'd1 : map_symbol_q;
    assign bound_offset = offset_from_boundary - MARGIN_SIGNED;

    always_comb begin
        if (bound_offset < -H_SIGNED) begin
            bound_symbol = map_symbol_q - 8'd2;
        end else if (bound_offset < 0) begin
            bound_symbol = map_symbol_q - 8'd1;
        end else begin
            bound_symbol = map_symbol_q;
        end
    end

    // Slot s = floor(w * 20 / H) is the number of slot starts ceil(j * H / 20), j = 1..19, at or below w.
    always_comb begin
        data_slot = '0;
        for (int j = 1; j < 20; j++) begin
            if (offset_in_symbol >= 7'((j * H + 19) / 20)) begin
                data_slot = 5'(j);
            end
        end
    end

    logic       out_valid_q;
    logic       out_event_q;
    logic       out_count_q;
    logic       out_step_q;
    logic [7:0] out_symbol_q;
    logic [3:0] out_slot_q;
    logic       out_bound_valid_q;
    logic [7:0] out_bound_q;
    logic       out_lock_start_q;
    logic       out_lock_end_q;

    always_ff @(posedge clk_i or negedge rst_ni) begin
        if (!rst_ni) begin
            out_valid_q <= 1'b0;
            out_event_q <= 1'b0;
            out_count_q <= 1'b0;
            out_step_q <= 1'b0;
            out_symbol_q <= '0;
            out_slot_q <= '0;
            out_bound_valid_q <= 1'b0;
            out_bound_q <= '0;
            out_lock_start_q <= 1'b0;
            out_lock_end_q <= 1'b0;
        end else begin
            out_valid_q <= map_valid_q & ~restart_i;
            out_event_q <= map_event_q;
            out_count_q <= map_event_q & map_locked_q & ~data_slot[4];
            out_step_q <= map_step_q;
            out_symbol_q <= symbol;
            out_slot_q <= data_slot[3:0];
            out_bound_valid_q <= map_valid_q & map_locked_q;
            out_bound_q <= bound_symbol;
            out_lock_start_q <= map_start_q;
            out_lock_end_q <= map_end_q;
        end
    end

    // OUTPUTS
    assign out_valid_o = out_valid_q;
    assign out_event_o = out_event_q;
    assign out_count_o = out_count_q;
    assign out_step_o = out_step_q;
    assign out_symbol_o = out_symbol_q;
    assign out_slot_o = out_slot_q;
    assign out_bound_valid_o = out_bound_valid_q;
    assign out_bound_o = out_bound_q;
    assign out_lock_start_o = out_lock_start_q;
    assign out_lock_end_o = out_lock_end_q;
    assign lock_sym_o = locked_q;
    assign lock_slot_o = lock_slot_q;
    assign hyp_o = status_hyp_q;
    assign locked_o = locked_q;

endmodule
