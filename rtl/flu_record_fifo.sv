module flu_record_fifo #(
    parameter int DEPTH = 16
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,

    input  logic        push,
    input  logic [63:0] push_data,
    input  logic        buffer_full,

    output logic        move,
    output logic [63:0] head,
    input  logic        credit_return,
    output logic        empty,

    input  logic        clear_counters,
    output logic [15:0] drops_full,
    output logic [15:0] drops_burst
);

    // The output stage beside the arbiter holds up to two of the site's DEPTH records, one per
    // credit, so the FIFO itself needs two entries fewer.
    localparam int STAGE_DEPTH = 2;
    localparam int SLOTS = DEPTH - STAGE_DEPTH;
    localparam int POINTER_WIDTH = $clog2(SLOTS);
    localparam int COUNT_WIDTH = $clog2(SLOTS + 1);
    localparam logic [POINTER_WIDTH-1:0] LAST_SLOT = POINTER_WIDTH'(SLOTS - 1);
    localparam logic [COUNT_WIDTH-1:0] FULL_COUNT = COUNT_WIDTH'(SLOTS);
    localparam logic [1:0] ALL_CREDITS = 2'(STAGE_DEPTH);

    logic [POINTER_WIDTH-1:0] write_pointer;
    logic [POINTER_WIDTH-1:0] read_pointer;
    logic [COUNT_WIDTH-1:0]   count;
    logic [COUNT_WIDTH-1:0]   count_next;
    logic                     valid;
    logic [1:0]               credits;
    logic                     full;
    logic                     push_accept;
    logic                     drop;
    logic                     drop_full_q;
    logic                     drop_burst_q;
    logic                     clear_q;
    logic [SLOTS-1:0]         entry_write;
    logic [SLOTS-1:0]         entry_clk;
    logic [63:0]              entries [SLOTS];

    // occupancy at the start of the cycle decides, a record leaving in the same cycle does not help
    // The FIFO reaches SLOTS records only while the stage holds two, so this test is exactly the
    // site holding DEPTH records.
    assign full = count == FULL_COUNT && credits == '0;
    assign push_accept = push && !full;
    assign drop = push && full;

    // the oldest record moves to the stage while a credit is left
    assign move = valid && credits != '0;
    assign count_next = count + COUNT_WIDTH'(push_accept) - COUNT_WIDTH'(move);

    // pointers and credits
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
            count <= '0;
            valid <= 1'b0;
            credits <= ALL_CREDITS;
        end else begin
            if (push_accept) begin
                write_pointer <= write_pointer == LAST_SLOT ? '0 : write_pointer + 1'b1;
            end
            if (move) begin
                read_pointer <= read_pointer == LAST_SLOT ? '0 : read_pointer + 1'b1;
            end
            count <= count_next;
            valid <= count_next != '0;
            credits <= credits - 2'(move) + 2'(credit_return);
        end
    end

    assign empty = !valid && credits == ALL_CREDITS;

    // storage, one clock gate per entry
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_entry
        assign entry_write[slot] = push_accept && write_pointer == POINTER_WIDTH'(slot);

        flu_clock_gate u_clock_gate (
            .clk         (clk),
            .enable      (entry_write[slot]),
            .test_enable (test_enable),
            .gated_clk   (entry_clk[slot])
        );

        logic [63:0] stored;

        always_ff @(posedge entry_clk[slot]) begin
            stored <= push_data;
        end

        assign entries[slot] = stored;
    end

    assign head = entries[read_pointer];

    // drop counters
    // buffer_full comes from the arbiter's side of the record band, so each drop is classified
    // into a register here and counted one cycle later, with the clear delayed to match.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_full_q <= 1'b0;
            drop_burst_q <= 1'b0;
            clear_q <= 1'b0;
        end else begin
            drop_full_q <= drop && buffer_full;
            drop_burst_q <= drop && !buffer_full;
            clear_q <= clear_counters;
        end
    end

    // A drop in the cycle of a clear is counted after the clear, so the counter reads 1.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drops_full <= '0;
            drops_burst <= '0;
        end else begin
            if (clear_q) begin
                drops_full <= 16'(drop_full_q);
            end else if (drop_full_q && drops_full != '1) begin
                drops_full <= drops_full + 1'b1;
            end
            if (clear_q) begin
                drops_burst <= 16'(drop_burst_q);
            end else if (drop_burst_q && drops_burst != '1) begin
                drops_burst <= drops_burst + 1'b1;
            end
        end
    end

endmodule
