module flu_record_stage #(
    parameter int WIDTH = 64
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             flush,

    input  logic             move,
    input  logic [WIDTH-1:0] move_data,

    input  logic             pop,
    output logic             valid,
    output logic [WIDTH-1:0] head
);

    logic [1:0]       held;
    logic             write_slot;
    logic             read_slot;
    logic [WIDTH-1:0] entries [2];

    // slots
    // The source moves a record only while it holds a credit, so a move never finds both slots
    // held, and the arbiter pops only a valid head.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held <= '0;
            write_slot <= 1'b0;
            read_slot <= 1'b0;
        end else if (flush) begin
            held <= '0;
            write_slot <= 1'b0;
            read_slot <= 1'b0;
        end else begin
            if (move) begin
                held[write_slot] <= 1'b1;
                write_slot <= !write_slot;
            end
            if (pop) begin
                held[read_slot] <= 1'b0;
                read_slot <= !read_slot;
            end
        end
    end

    // Slots fill and empty in order, so the head is held whenever either slot is. Testing both
    // keeps the read_slot net, which selects the 64-bit head, off the arbiter's grant path.
    assign valid = held != '0;

    // storage
    // The entries are plain enable flops, not gated like the FIFO's. They hang on the arbiter's
    // own clock leaves, so the short path from here into its write register sees no clock gate's
    // extra latency.
    always_ff @(posedge clk) begin
        if (move) begin
            entries[write_slot] <= move_data;
        end
    end

    assign head = entries[read_slot];

endmodule
