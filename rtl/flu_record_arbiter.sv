module flu_record_arbiter (
    input  logic             clk,
    input  logic             rst_n,

    input  logic [3:0]       stage_valid,
    input  logic [3:0][63:0] stage_head,
    input  logic             dump_valid,
    input  logic [63:0]      dump_record,
    input  logic             buffer_space,

    output logic [3:0]       stage_pop,
    output logic             dump_pop,

    output logic             write_valid,
    output logic [63:0]      write_record
);

    logic [4:0]       request;
    logic [4:0][63:0] source_record;
    logic [4:0]       after_last;
    logic [4:0]       masked_request;
    logic [4:0]       candidates;
    logic [4:0]       grant;
    logic [2:0]       grant_index;
    logic [63:0]      granted_record;
    logic [2:0]       last_granted;

    assign request = {dump_valid, stage_valid};
    assign source_record = {dump_record, stage_head};

    // round robin, lowest requester above the last grant, else the lowest overall
    always_comb begin
        for (int source = 0; source < 5; source++) begin
            after_last[source] = 3'(source) > last_granted;
        end
    end

    assign masked_request = request & after_last;
    assign candidates = masked_request != '0 ? masked_request : request;
    assign grant = buffer_space ? candidates & (~candidates + 5'd1) : 5'd0;

    assign stage_pop = grant[3:0];
    assign dump_pop = grant[4];

    always_comb begin
        grant_index = '0;
        granted_record = '0;
        for (int source = 0; source < 5; source++) begin
            if (grant[source]) begin
                grant_index = 3'(source);
            end
            granted_record = granted_record | ({64{grant[source]}} & source_record[source]);
        end
    end

    // write register, drives the buffer's write port
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
            last_granted <= 3'd4;
        end else begin
            write_valid <= grant != '0;
            if (grant != '0) begin
                last_granted <= grant_index;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (grant != '0) begin
            write_record <= granted_record;
        end
    end

endmodule
