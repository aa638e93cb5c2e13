module flu_sweep (
    input  logic             clk,
    input  logic             rst_n,

    input  logic             start,
    input  logic             dump,
    input  logic             clear,
    input  logic             path_idle,
    // the port name is fixed, and Verilator only renames it in its C++ model
    /* verilator lint_off SYMRSVDWORD */
    input  logic             abort,
    /* verilator lint_on SYMRSVDWORD */

    output logic             active,
    output logic             done,
    output logic             aborted,

    output logic [7:0]       tile_valid,
    output logic [8:0]       tile_addr,
    output logic             tile_dump,
    output logic             tile_clear,

    input  logic [7:0]       dump_valid,
    // the queue fills in issue order, because every tile has the same latency, so the head's
    // tile and address come from a counter and the tiles' dump addresses are not read.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0][8:0]  dump_addr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [7:0][31:0] dump_word,

    output logic             stage_move,
    output logic [43:0]      stage_record,
    input  logic             stage_credit,
    output logic             stage_flush
);

    // seven cycles pass from an issue decision to the move of its record into the dump stage, so
    // eight credits keep one op per cycle going while the buffer takes a record per cycle.
    localparam int QUEUE_DEPTH = 8;
    localparam logic [1:0] STAGE_CREDITS = 2'd2;

    typedef enum logic [1:0] {
        SWEEP_IDLE,
        SWEEP_WAIT,
        SWEEP_RUN,
        SWEEP_DRAIN
    } sweep_state_t;

    sweep_state_t state_q;
    logic [11:0]  next_op_q;
    logic [3:0]   outstanding_q;
    logic [1:0]   stage_credits_q;
    logic         issue;
    logic         running;
    logic         finished;

    logic [31:0]  queue_q [QUEUE_DEPTH];
    logic [3:0]   write_pointer_q;
    logic [3:0]   read_pointer_q;
    logic         queue_valid_q;
    logic [11:0]  head_op_q;
    logic         capture;
    logic [31:0]  capture_word;
    logic [31:0]  head_word;

    assign running = state_q == SWEEP_RUN || state_q == SWEEP_DRAIN;
    assign issue = state_q == SWEEP_RUN && (!tile_dump || outstanding_q != 4'(QUEUE_DEPTH));
    assign finished = state_q == SWEEP_DRAIN
                      && outstanding_q == 4'd0
                      && stage_credits_q == STAGE_CREDITS;
    assign active = state_q != SWEEP_IDLE;

    // control
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q <= SWEEP_IDLE;
            done <= 1'b0;
            aborted <= 1'b0;
            tile_dump <= 1'b0;
            tile_clear <= 1'b0;
        end else begin
            done <= 1'b0;
            aborted <= 1'b0;
            case (state_q)
                SWEEP_IDLE: begin
                    if (start) begin
                        state_q <= SWEEP_WAIT;
                        tile_dump <= dump;
                        tile_clear <= clear;
                    end
                end
                SWEEP_WAIT: begin
                    if (path_idle) begin
                        state_q <= SWEEP_RUN;
                    end
                end
                SWEEP_RUN: begin
                    if (issue && next_op_q == 12'hfff) begin
                        state_q <= SWEEP_DRAIN;
                    end
                end
                default: begin
                    if (finished) begin
                        state_q <= SWEEP_IDLE;
                        done <= 1'b1;
                    end
                end
            endcase
            if (active && abort) begin
                state_q <= SWEEP_IDLE;
                done <= 1'b1;
                aborted <= 1'b1;
            end
        end
    end

    // ops to the tiles
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tile_valid <= '0;
            next_op_q <= '0;
        end else begin
            tile_valid <= issue && !abort ? 8'(1) << next_op_q[11:9] : 8'h0;
            if (start && !active) begin
                next_op_q <= '0;
            end else if (issue) begin
                next_op_q <= next_op_q + 12'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (issue) begin
            tile_addr <= next_op_q[8:0];
        end
    end

    // credits: dump ops issued whose record has not left the queue, and free dump stage slots
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            outstanding_q <= '0;
            stage_credits_q <= STAGE_CREDITS;
        end else if (!running || abort) begin
            outstanding_q <= '0;
            stage_credits_q <= STAGE_CREDITS;
        end else begin
            outstanding_q <= outstanding_q + 4'(issue && tile_dump) - 4'(stage_move);
            stage_credits_q <= stage_credits_q - 2'(stage_move) + 2'(stage_credit);
        end
    end

    // dump queue
    always_comb begin
        capture_word = '0;
        for (int tile = 0; tile < 8; tile++) begin
            capture_word = capture_word | ({32{dump_valid[tile]}} & dump_word[tile]);
        end
    end

    assign capture = running && dump_valid != 8'h0;

    always_ff @(posedge clk) begin
        if (capture) begin
            queue_q[write_pointer_q[2:0]] <= capture_word;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer_q <= '0;
            read_pointer_q <= '0;
            queue_valid_q <= 1'b0;
            head_op_q <= '0;
        end else if (!running || abort) begin
            write_pointer_q <= '0;
            read_pointer_q <= '0;
            queue_valid_q <= 1'b0;
            head_op_q <= '0;
        end else begin
            queue_valid_q <= write_pointer_q + 4'(capture) != read_pointer_q + 4'(stage_move);
            if (capture) begin
                write_pointer_q <= write_pointer_q + 4'd1;
            end
            if (stage_move) begin
                read_pointer_q <= read_pointer_q + 4'd1;
                head_op_q <= head_op_q + 12'd1;
            end
        end
    end

    // into the dump stage beside the arbiter
    // The sweep sits among the tiles, about 1 mm from the arbiter, so its records reach the
    // arbiter through a stage with credits, like the sites' records. A grant returns a credit
    // and never reaches the queue's pointers in the same cycle.
    assign head_word = queue_q[read_pointer_q[2:0]];
    assign stage_move = queue_valid_q && stage_credits_q != 2'd0;
    assign stage_flush = !running || abort;

    // site, bank, cell and word of the dump record, whose other fields are zero
    assign stage_record = {head_op_q[11:10],
                           head_op_q[8:7],
                           head_op_q[9],
                           head_op_q[6:0],
                           head_word};

endmodule
