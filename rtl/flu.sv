module flu #(
    parameter int RECORD_FIFO_DEPTH = 24
) (
    input  logic         clk_pat,
    input  logic         rst_pat_n,
    input  logic         clk_drain,
    input  logic         rst_drain_n,
    input  logic         hclk,
    input  logic         hresetn,

    input  logic [3:0]   cmp_valid,
    input  logic [255:0] cmp_data,
    input  logic [29:0]  pg_addr,
    input  logic         pg_start,

    output logic         drain_valid,
    output logic [63:0]  drain_data,
    input  logic         drain_ready,

    input  logic         ahb_hsel,
    input  logic [11:0]  ahb_haddr,
    input  logic [1:0]   ahb_htrans,
    input  logic         ahb_hwrite,
    input  logic [2:0]   ahb_hsize,
    input  logic [31:0]  ahb_hwdata,
    input  logic         ahb_hready,
    output logic [31:0]  ahb_hrdata,
    output logic         ahb_hreadyout,
    output logic         ahb_hresp,

    input  logic         scan_en,
    input  logic         test_mode,
    // scan_in reaches the chains only once they are stitched in the layout
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [15:0]  scan_out
);

    logic              rst_pat_sync_n;
    logic              rst_drain_sync_n;

    logic              armed;
    // configured is only read back through STATUS inside the register block
    /* verilator lint_off UNUSEDSIGNAL */
    logic              configured;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [3:0][15:0]  pin_mask;
    logic [5:0]        delay;
    logic [4:0]        row_shift;
    logic [3:0]        column_shift;
    logic [2:0]        row_bits;
    logic              clear_sticky;
    logic              sweep_start;
    logic              sweep_dump;
    logic              sweep_clear;
    logic              sweep_active;
    logic              sweep_done;
    logic              sweep_aborted;

    logic [3:0]        fail_valid;
    logic [3:0][31:0]  fail_word;
    logic [3:0][7:0]   lane_mask;
    logic [3:0][15:0]  sticky_pins;

    logic [2:0]        bank;
    logic [16:0]       row;
    logic [9:0]        column;
    logic [8:0]        word_addr;
    // records carry the low 24 bits of the cycle count
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0]       cycle;
    /* verilator lint_on UNUSEDSIGNAL */

    logic [7:0]        tile_new_valid;
    logic [7:0]        tile_dump_valid;
    logic [7:0][8:0]   tile_dump_addr;
    logic [7:0][31:0]  tile_dump_word;
    logic [7:0]        tile_busy;
    logic [7:0]        sweep_tile_valid;
    logic [8:0]        sweep_tile_addr;
    logic              sweep_tile_dump;
    logic              sweep_tile_clear;

    logic [3:0]        record_valid;
    logic [3:0][63:0]  record;
    logic [3:0]        builder_busy;

    logic [3:0]        fifo_move;
    logic [3:0][63:0]  fifo_head;
    logic [3:0]        fifo_empty;
    logic [3:0]        stage_valid;
    logic [3:0][63:0]  stage_head;
    logic [3:0]        stage_pop;
    logic [3:0][15:0]  drops_full;
    logic [3:0][15:0]  drops_burst;

    logic              dump_move;
    logic [43:0]       dump_fields;
    logic              dump_flush;
    logic              dump_stage_valid;
    logic [43:0]       dump_stage_fields;
    logic [63:0]       dump_stage_record;
    logic              dump_pop;
    logic              write_valid;
    logic [63:0]       write_record;
    logic              buffer_space;
    logic              pattern_side_reset;
    logic [31:0]       records_written;
    logic [31:0]       records_drained;
    logic              path_idle;

    // reset synchronizers
    flu_reset_sync u_pat_reset_sync (
        .clk       (clk_pat),
        .rst_in_n  (rst_pat_n),
        .test_mode (test_mode),
        .rst_out_n (rst_pat_sync_n)
    );

    flu_reset_sync u_drain_reset_sync (
        .clk       (clk_drain),
        .rst_in_n  (rst_drain_n),
        .test_mode (test_mode),
        .rst_out_n (rst_drain_sync_n)
    );

    // capture and alignment
    for (genvar site = 0; site < 4; site++) begin : g_site
        flu_capture u_capture (
            .clk          (clk_pat),
            .rst_n        (rst_pat_sync_n),
            .cmp_valid    (cmp_valid[site]),
            .cmp_data     (cmp_data[64*site +: 64]),
            .pin_mask     (pin_mask[site]),
            .armed        (armed),
            .clear_sticky (clear_sticky),
            .fail_valid   (fail_valid[site]),
            .fail_word    (fail_word[site]),
            .lane_mask    (lane_mask[site]),
            .sticky_pins  (sticky_pins[site])
        );

        flu_record_builder #(
            .SITE (site)
        ) u_builder (
            .clk            (clk_pat),
            .rst_n          (rst_pat_sync_n),
            .meta_valid     (fail_valid[site]),
            .bank           (bank),
            .row            (row),
            .column         (column),
            .cycle          (cycle[23:0]),
            .lane_mask      (lane_mask[site]),
            .new_valid_even (tile_new_valid[2*site]),
            .new_valid_odd  (tile_new_valid[2*site+1]),
            .record_valid   (record_valid[site]),
            .record         (record[site]),
            .busy           (builder_busy[site])
        );

        flu_record_fifo #(
            .DEPTH (RECORD_FIFO_DEPTH)
        ) u_fifo (
            .clk            (clk_pat),
            .rst_n          (rst_pat_sync_n),
            .test_enable    (scan_en),
            .push           (record_valid[site]),
            .push_data      (record[site]),
            .buffer_full    (!buffer_space),
            .move           (fifo_move[site]),
            .head           (fifo_head[site]),
            .credit_return  (stage_pop[site]),
            .empty          (fifo_empty[site]),
            .clear_counters (clear_sticky),
            .drops_full     (drops_full[site]),
            .drops_burst    (drops_burst[site])
        );

        // output stage, beside the arbiter
        flu_record_stage u_stage (
            .clk       (clk_pat),
            .rst_n     (rst_pat_sync_n),
            .flush     (1'b0),
            .move      (fifo_move[site]),
            .move_data (fifo_head[site]),
            .pop       (stage_pop[site]),
            .valid     (stage_valid[site]),
            .head      (stage_head[site])
        );
    end

    flu_align u_align (
        .clk          (clk_pat),
        .rst_n        (rst_pat_sync_n),
        .pg_addr      (pg_addr),
        .pg_start     (pg_start),
        .delay        (delay),
        .row_shift    (row_shift),
        .column_shift (column_shift),
        .row_bits     (row_bits),
        .bank         (bank),
        .row          (row),
        .column       (column),
        .word_addr    (word_addr),
        .cycle        (cycle)
    );

    // bitmap tiles, tile 2*site + bank[0]
    for (genvar tile = 0; tile < 8; tile++) begin : g_tile
        flu_tile u_tile (
            .clk         (clk_pat),
            .rst_n       (rst_pat_sync_n),
            .op_valid    (fail_valid[tile/2] && bank[0] == 1'(tile % 2)),
            .op_addr     (word_addr),
            .op_fail     (fail_word[tile/2]),
            .sweep_valid (sweep_tile_valid[tile]),
            .sweep_addr  (sweep_tile_addr),
            .sweep_dump  (sweep_tile_dump),
            .sweep_clear (sweep_tile_clear),
            .new_valid   (tile_new_valid[tile]),
            .dump_valid  (tile_dump_valid[tile]),
            .dump_addr   (tile_dump_addr[tile]),
            .dump_word   (tile_dump_word[tile]),
            .busy        (tile_busy[tile])
        );
    end

    // sweep
    // The idle terms come from all over the die, so they are registered before the sweep
    // sees them. Capture is disarmed by then, so nothing can enter the path in that cycle.
    always_ff @(posedge clk_pat or negedge rst_pat_sync_n) begin
        if (!rst_pat_sync_n) begin
            path_idle <= 1'b0;
        end else begin
            path_idle <= !armed
                         && fail_valid == '0
                         && tile_busy == '0
                         && builder_busy == '0
                         && fifo_empty == '1;
        end
    end

    flu_sweep u_sweep (
        .clk          (clk_pat),
        .rst_n        (rst_pat_sync_n),
        .start        (sweep_start),
        .dump         (sweep_dump),
        .clear        (sweep_clear),
        .path_idle    (path_idle),
        .abort        (pattern_side_reset),
        .active       (sweep_active),
        .done         (sweep_done),
        .aborted      (sweep_aborted),
        .tile_valid   (sweep_tile_valid),
        .tile_addr    (sweep_tile_addr),
        .tile_dump    (sweep_tile_dump),
        .tile_clear   (sweep_tile_clear),
        .dump_valid   (tile_dump_valid),
        .dump_addr    (tile_dump_addr),
        .dump_word    (tile_dump_word),
        .stage_move   (dump_move),
        .stage_record (dump_fields),
        .stage_credit (dump_pop),
        .stage_flush  (dump_flush)
    );

    // record path
    flu_record_stage #(
        .WIDTH (44)
    ) u_dump_stage (
        .clk       (clk_pat),
        .rst_n     (rst_pat_sync_n),
        .flush     (dump_flush),
        .move      (dump_move),
        .move_data (dump_fields),
        .pop       (dump_pop),
        .valid     (dump_stage_valid),
        .head      (dump_stage_fields)
    );

    // dump record: site, bank, cell, zero, word, zero lane mask
    assign dump_stage_record = {dump_stage_fields[43:32], 12'h0, dump_stage_fields[31:0], 8'h0};

    flu_record_arbiter u_arbiter (
        .clk          (clk_pat),
        .rst_n        (rst_pat_sync_n),
        .stage_valid  (stage_valid),
        .stage_head   (stage_head),
        .dump_valid   (dump_stage_valid),
        .dump_record  (dump_stage_record),
        .buffer_space (buffer_space),
        .stage_pop    (stage_pop),
        .dump_pop     (dump_pop),
        .write_valid  (write_valid),
        .write_record (write_record)
    );

    flu_record_buffer u_record_buffer (
        .clk_pat            (clk_pat),
        .rst_pat_n          (rst_pat_n),
        .clk_drain          (clk_drain),
        .rst_drain_n        (rst_drain_n),
        .test_mode          (test_mode),
        .write_valid        (write_valid),
        .write_record       (write_record),
        .buffer_space       (buffer_space),
        .pattern_side_reset (pattern_side_reset),
        .records_written    (records_written),
        .drain_valid        (drain_valid),
        .drain_data         (drain_data),
        .drain_ready        (drain_ready),
        .rst_drain_sync_n   (rst_drain_sync_n),
        .records_drained    (records_drained)
    );

    // registers and commands
    flu_ahb_regs u_regs (
        .hclk            (hclk),
        .hresetn         (hresetn),
        .ahb_hsel        (ahb_hsel),
        .ahb_haddr       (ahb_haddr),
        .ahb_htrans      (ahb_htrans),
        .ahb_hwrite      (ahb_hwrite),
        .ahb_hsize       (ahb_hsize),
        .ahb_hwdata      (ahb_hwdata),
        .ahb_hready      (ahb_hready),
        .ahb_hrdata      (ahb_hrdata),
        .ahb_hreadyout   (ahb_hreadyout),
        .ahb_hresp       (ahb_hresp),
        .clk_pat         (clk_pat),
        .rst_pat_n       (rst_pat_sync_n),
        .armed           (armed),
        .configured      (configured),
        .pin_mask        (pin_mask),
        .delay           (delay),
        .row_shift       (row_shift),
        .column_shift    (column_shift),
        .row_bits        (row_bits),
        .clear_sticky    (clear_sticky),
        .sweep_start     (sweep_start),
        .sweep_dump      (sweep_dump),
        .sweep_clear     (sweep_clear),
        .sweep_active    (sweep_active),
        .sweep_done      (sweep_done),
        .sweep_aborted   (sweep_aborted),
        .sticky_pins     (sticky_pins),
        .drops_full      (drops_full),
        .drops_burst     (drops_burst),
        .records_written (records_written),
        .clk_drain       (clk_drain),
        .rst_drain_n     (rst_drain_sync_n),
        .records_drained (records_drained)
    );

    // scan chains are stitched in the layout
    assign scan_out = '0;

endmodule
