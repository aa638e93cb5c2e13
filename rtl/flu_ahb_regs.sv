module flu_ahb_regs (
    input  logic             hclk,
    input  logic             hresetn,

    input  logic             ahb_hsel,
    // every access is to a whole word, so hsize, haddr[1:0], htrans[0] and the unused upper
    // data bits are not decoded
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0]      ahb_haddr,
    input  logic [1:0]       ahb_htrans,
    input  logic             ahb_hwrite,
    input  logic [2:0]       ahb_hsize,
    input  logic [31:0]      ahb_hwdata,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic             ahb_hready,
    output logic [31:0]      ahb_hrdata,
    output logic             ahb_hreadyout,
    output logic             ahb_hresp,

    input  logic             clk_pat,
    input  logic             rst_pat_n,
    output logic             armed,
    output logic             configured,
    output logic [3:0][15:0] pin_mask,
    output logic [5:0]       delay,
    output logic [4:0]       row_shift,
    output logic [3:0]       column_shift,
    output logic [2:0]       row_bits,
    output logic             clear_sticky,
    output logic             sweep_start,
    output logic             sweep_dump,
    output logic             sweep_clear,
    input  logic             sweep_active,
    input  logic             sweep_done,
    input  logic             sweep_aborted,
    input  logic [3:0][15:0] sticky_pins,
    input  logic [3:0][15:0] drops_full,
    input  logic [3:0][15:0] drops_burst,
    input  logic [31:0]      records_written,

    input  logic             clk_drain,
    input  logic             rst_drain_n,
    input  logic [31:0]      records_drained
);

    // register word index, haddr[11:2]
    localparam logic [9:0] INDEX_ID               = 10'h000;
    localparam logic [9:0] INDEX_STATUS           = 10'h001;
    localparam logic [9:0] INDEX_PIN_MASK         = 10'h004;
    localparam logic [9:0] INDEX_DELAY            = 10'h008;
    localparam logic [9:0] INDEX_CELL             = 10'h009;
    localparam logic [9:0] INDEX_APPLIED_PIN_MASK = 10'h00c;
    localparam logic [9:0] INDEX_APPLIED_DELAY    = 10'h010;
    localparam logic [9:0] INDEX_APPLIED_CELL     = 10'h011;
    localparam logic [9:0] INDEX_STICKY_PINS      = 10'h014;
    localparam logic [9:0] INDEX_DROPS            = 10'h018;
    localparam logic [9:0] INDEX_RECORDS_WRITTEN  = 10'h01c;
    localparam logic [9:0] INDEX_RECORDS_DRAINED  = 10'h01d;
    localparam logic [9:0] INDEX_CMD_ARM          = 10'h020;
    localparam logic [9:0] INDEX_CMD_APPLY        = 10'h022;
    localparam logic [9:0] INDEX_CMD_CLEAR_STICKY = 10'h026;

    localparam logic [31:0] ID_VALUE = 32'h464c_5501;

    localparam logic [2:0] COMMAND_ARM          = 3'd1;
    localparam logic [2:0] COMMAND_DISARM       = 3'd2;
    localparam logic [2:0] COMMAND_APPLY        = 3'd3;
    localparam logic [2:0] COMMAND_DUMP         = 3'd4;
    localparam logic [2:0] COMMAND_CLEAR        = 3'd5;
    localparam logic [2:0] COMMAND_DUMP_CLEAR   = 3'd6;
    localparam logic [2:0] COMMAND_CLEAR_STICKY = 3'd7;

    typedef enum logic [1:0] {
        CHANNEL_IDLE,
        CHANNEL_REQUEST,
        CHANNEL_RELEASE,
        CHANNEL_RESET
    } channel_state_t;

    typedef enum logic [1:0] {
        SERVER_IDLE,
        SERVER_TAKE,
        SERVER_SWEEP,
        SERVER_ACK
    } server_state_t;

    // applied set: pin masks, delay, row shift, column shift, row bits
    localparam int CONFIG_WIDTH = 64 + 6 + 5 + 4 + 3;

    // armed, configured, sweeping, applied set, sticky pins, drops, records written
    localparam int SNAPSHOT_WIDTH = 3 + CONFIG_WIDTH + 64 + 64 + 64 + 32;

    logic [9:0]              address_index;
    logic                    transfer;
    logic                    read_transfer;
    logic                    config_access;
    logic                    command_access;
    logic                    refuse;
    logic                    accept_command;
    logic [2:0]              command_code;

    logic                    data_write_q;
    logic [9:0]              data_index_q;
    logic                    error_first_q;
    logic                    error_second_q;
    logic                    read_wait_q;

    logic [3:0][15:0]        shadow_pin_mask_q;
    logic [5:0]              shadow_delay_q;
    logic [4:0]              shadow_row_shift_q;
    logic [3:0]              shadow_column_shift_q;
    logic [2:0]              shadow_row_bits_q;
    logic [3:0][15:0]        shadow_pin_mask_next;
    logic [5:0]              shadow_delay_next;
    logic [4:0]              shadow_row_shift_next;
    logic [3:0]              shadow_column_shift_next;
    logic [2:0]              shadow_row_bits_next;
    logic [5:0]              write_delay;
    logic [4:0]              write_row_shift;
    logic [3:0]              write_column_shift;

    channel_state_t          command_state_q;
    logic                    command_request_q;
    logic [2:0]              command_q;
    logic [CONFIG_WIDTH-1:0] transfer_q;
    logic                    command_ack_sync;
    logic                    command_ack_low_q;
    logic                    refused_q;
    logic                    aborted_q;
    logic                    status_write;
    logic                    take_result;
    logic                    refresh_pending_q;
    logic                    refresh_requested_q;
    logic                    busy;
    logic [2:0]              command_shown;

    logic                    pattern_request_q;
    logic                    pattern_started_q;
    logic                    pattern_ack_low_q;
    logic                    pattern_ack_sync;
    logic                    pattern_raise;
    logic                    pattern_copy_load;
    logic                    pattern_copy_valid_q;
    logic [SNAPSHOT_WIDTH-1:0] pattern_copy_q;
    logic [SNAPSHOT_WIDTH-1:0] pattern_view;

    logic                    drain_request_q;
    logic                    drain_started_q;
    logic                    drain_ack_low_q;
    logic                    drain_ack_sync;
    logic                    drain_copy_load;
    logic                    drain_copy_valid_q;
    logic [31:0]             drain_copy_q;
    logic [31:0]             drain_view;

    logic                    view_armed;
    logic                    view_configured;
    logic                    view_sweeping;
    logic [3:0][15:0]        view_pin_mask;
    logic [5:0]              view_delay;
    logic [4:0]              view_row_shift;
    logic [3:0]              view_column_shift;
    logic [2:0]              view_row_bits;
    logic [3:0][15:0]        view_sticky_pins;
    logic [3:0][15:0]        view_drops_full;
    logic [3:0][15:0]        view_drops_burst;
    logic [31:0]             view_records_written;
    logic [9:0]              read_index;
    logic                    read_load;
    logic [31:0]             read_data;
    logic [31:0]             read_data_q;

    logic [1:0]              pattern_startup_q;
    logic                    pattern_synced;
    logic                    command_request_sync;
    server_state_t           server_state_q;
    logic [2:0]              pattern_command_q;
    logic                    request_stale_q;
    logic                    command_ack_q;
    logic                    result_refused_q;
    logic                    result_aborted_q;
    logic                    startup_window;
    logic                    sweep_command;
    logic                    refuse_command;
    logic                    serve;
    logic                    act;
    logic                    start;
    logic                    finish;
    logic                    respond;
    logic                    respond_refused;
    logic                    respond_aborted;
    logic [CONFIG_WIDTH-1:0] applied;

    logic                    snapshot_request_sync;
    logic                    snapshot_seen_low_q;
    logic                    snapshot_ack_q;
    logic                    snapshot_loaded_q;
    logic [SNAPSHOT_WIDTH-1:0] snapshot_q;

    logic [1:0]              drain_startup_q;
    logic                    drain_request_sync;
    logic                    drain_seen_low_q;
    logic                    drain_ack_q;
    logic                    drain_loaded_q;
    logic [31:0]             drain_snapshot_q;

    // hclk: address phase

    assign address_index = ahb_haddr[11:2];
    assign transfer = ahb_hsel && ahb_htrans[1] && ahb_hready;
    assign read_transfer = transfer && !ahb_hwrite;
    assign config_access = address_index >= INDEX_PIN_MASK && address_index <= INDEX_CELL;
    assign command_access = address_index >= INDEX_CMD_ARM && address_index <= INDEX_CMD_CLEAR_STICKY;
    assign command_code = address_index[2:0] + 3'd1;

    assign refuse = transfer
                    && ahb_hwrite
                    && ((config_access && view_armed)
                        || (command_access && busy)
                        || (address_index == INDEX_CMD_APPLY && view_armed));

    assign accept_command = transfer && ahb_hwrite && command_access && !refuse;

    // Every read gets one wait state, in which the read mux runs from the registered index.
    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            data_write_q <= 1'b0;
            data_index_q <= '0;
            error_first_q <= 1'b0;
            error_second_q <= 1'b0;
            read_wait_q <= 1'b0;
        end else begin
            data_write_q <= transfer && ahb_hwrite && !refuse;
            error_first_q <= refuse;
            error_second_q <= error_first_q;
            read_wait_q <= read_transfer;
            if (transfer) begin
                data_index_q <= address_index;
            end
        end
    end

    assign ahb_hreadyout = !(error_first_q || read_wait_q);
    assign ahb_hresp = error_first_q || error_second_q;

    // hclk: configuration shadows

    assign write_delay = ahb_hwdata[5:0] > 6'd32 ? 6'd32 : ahb_hwdata[5:0];
    assign write_row_shift = ahb_hwdata[4:0] > 5'd17 ? 5'd17 : ahb_hwdata[4:0];
    assign write_column_shift = ahb_hwdata[11:8] > 4'd10 ? 4'd10 : ahb_hwdata[11:8];

    always_comb begin
        shadow_pin_mask_next = shadow_pin_mask_q;
        shadow_delay_next = shadow_delay_q;
        shadow_row_shift_next = shadow_row_shift_q;
        shadow_column_shift_next = shadow_column_shift_q;
        shadow_row_bits_next = shadow_row_bits_q;
        if (data_write_q) begin
            for (int site = 0; site < 4; site++) begin
                if (data_index_q == INDEX_PIN_MASK + 10'(site)) begin
                    shadow_pin_mask_next[site] = ahb_hwdata[15:0];
                end
            end
            if (data_index_q == INDEX_DELAY) begin
                shadow_delay_next = write_delay;
            end
            if (data_index_q == INDEX_CELL) begin
                shadow_row_shift_next = write_row_shift;
                shadow_column_shift_next = write_column_shift;
                shadow_row_bits_next = ahb_hwdata[18:16];
            end
        end
    end

    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            shadow_pin_mask_q <= '0;
            shadow_delay_q <= '0;
            shadow_row_shift_q <= '0;
            shadow_column_shift_q <= '0;
            shadow_row_bits_q <= '0;
        end else begin
            shadow_pin_mask_q <= shadow_pin_mask_next;
            shadow_delay_q <= shadow_delay_next;
            shadow_row_shift_q <= shadow_row_shift_next;
            shadow_column_shift_q <= shadow_column_shift_next;
            shadow_row_bits_q <= shadow_row_bits_next;
        end
    end

    // hclk: command channel
    // the code and the transfer register are launched with the request and stay frozen until
    // the acknowledge has been seen, so the pattern side can take them as they are. the transfer
    // register takes the shadows' next value, which includes a write ending in the same cycle.

    assign busy = command_state_q != CHANNEL_IDLE;

    always_ff @(posedge hclk) begin
        if (accept_command) begin
            command_q <= command_code;
        end
        if (accept_command && command_code == COMMAND_APPLY) begin
            transfer_q <= {shadow_pin_mask_next,
                           shadow_delay_next,
                           shadow_row_shift_next,
                           shadow_column_shift_next,
                           shadow_row_bits_next};
        end
    end

    // after an hclk reset the acknowledge synchronizer reads 1 and the channel waits until it
    // has read 0 twice, so a late acknowledge of a request cut off by the reset has come and
    // gone before the next request is raised.
    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            command_state_q <= CHANNEL_RESET;
            command_request_q <= 1'b0;
            command_ack_low_q <= 1'b0;
        end else begin
            command_ack_low_q <= !command_ack_sync;
            case (command_state_q)
                CHANNEL_IDLE: begin
                    if (accept_command) begin
                        command_state_q <= CHANNEL_REQUEST;
                        command_request_q <= 1'b1;
                    end
                end
                CHANNEL_REQUEST: begin
                    if (command_ack_sync) begin
                        command_state_q <= CHANNEL_RELEASE;
                        command_request_q <= 1'b0;
                    end
                end
                CHANNEL_RELEASE: begin
                    if (!command_ack_sync && !refresh_pending_q) begin
                        command_state_q <= CHANNEL_IDLE;
                    end
                end
                default: begin
                    if (!command_ack_sync && command_ack_low_q) begin
                        command_state_q <= CHANNEL_IDLE;
                    end
                end
            endcase
        end
    end

    // busy until a status refresh requested after the acknowledge has been copied, so that the
    // copies show the command's effect when BUSY falls
    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            refresh_pending_q <= 1'b0;
            refresh_requested_q <= 1'b0;
        end else if (take_result) begin
            refresh_pending_q <= 1'b1;
            refresh_requested_q <= pattern_raise;
        end else if (refresh_pending_q && !refresh_requested_q) begin
            refresh_requested_q <= pattern_raise;
        end else if (refresh_pending_q && pattern_copy_load) begin
            refresh_pending_q <= 1'b0;
        end
    end

    assign command_shown = command_state_q == CHANNEL_REQUEST || command_state_q == CHANNEL_RELEASE
                           ? command_q
                           : 3'd0;

    // status sticky bits, a new result wins over a clear in the same cycle
    assign status_write = data_write_q && data_index_q == INDEX_STATUS;
    assign take_result = command_state_q == CHANNEL_REQUEST && command_ack_sync;

    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            refused_q <= 1'b0;
            aborted_q <= 1'b0;
        end else if (take_result) begin
            refused_q <= result_refused_q || (refused_q && !(status_write && ahb_hwdata[16]));
            aborted_q <= result_aborted_q || (aborted_q && !(status_write && ahb_hwdata[17]));
        end else if (status_write) begin
            refused_q <= refused_q && !ahb_hwdata[16];
            aborted_q <= aborted_q && !ahb_hwdata[17];
        end
    end

    flu_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b1)
    ) u_command_ack_sync (
        .clk   (hclk),
        .rst_n (hresetn),
        .d     (command_ack_q),
        .q     (command_ack_sync)
    );

    // hclk: status snapshots, refreshed continuously
    // each copy takes the source's loaded flag with the data and reads zero until a loaded one
    // has arrived. a source answers without loading only right after its own reset, when its
    // values are zero anyway.

    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            pattern_request_q <= 1'b0;
            pattern_started_q <= 1'b0;
            pattern_ack_low_q <= 1'b0;
            pattern_copy_valid_q <= 1'b0;
        end else begin
            pattern_ack_low_q <= !pattern_ack_sync;
            if (pattern_raise) begin
                pattern_request_q <= 1'b1;
                pattern_started_q <= 1'b1;
            end else if (pattern_request_q && pattern_ack_sync) begin
                pattern_request_q <= 1'b0;
            end
            if (pattern_copy_load) begin
                pattern_copy_valid_q <= snapshot_loaded_q;
            end
        end
    end

    assign pattern_raise = !pattern_request_q && !pattern_ack_sync && (pattern_started_q || pattern_ack_low_q);
    assign pattern_copy_load = pattern_request_q && pattern_ack_sync;

    always_ff @(posedge hclk) begin
        if (pattern_copy_load) begin
            pattern_copy_q <= snapshot_q;
        end
    end

    flu_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b1)
    ) u_pattern_ack_sync (
        .clk   (hclk),
        .rst_n (hresetn),
        .d     (snapshot_ack_q),
        .q     (pattern_ack_sync)
    );

    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            drain_request_q <= 1'b0;
            drain_started_q <= 1'b0;
            drain_ack_low_q <= 1'b0;
            drain_copy_valid_q <= 1'b0;
        end else begin
            drain_ack_low_q <= !drain_ack_sync;
            if (!drain_request_q && !drain_ack_sync && (drain_started_q || drain_ack_low_q)) begin
                drain_request_q <= 1'b1;
                drain_started_q <= 1'b1;
            end else if (drain_request_q && drain_ack_sync) begin
                drain_request_q <= 1'b0;
            end
            if (drain_copy_load) begin
                drain_copy_valid_q <= drain_loaded_q;
            end
        end
    end

    assign drain_copy_load = drain_request_q && drain_ack_sync;

    always_ff @(posedge hclk) begin
        if (drain_copy_load) begin
            drain_copy_q <= drain_snapshot_q;
        end
    end

    flu_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b1)
    ) u_drain_ack_sync (
        .clk   (hclk),
        .rst_n (hresetn),
        .d     (drain_ack_q),
        .q     (drain_ack_sync)
    );

    // hclk: read data

    // The port is driven straight from the read-data register, which loads at the end of the
    // wait state. Neither the output budget after the data phase's clock edge nor the input
    // budget before the address phase's leaves room for a mux over registers across the die.
    assign read_index = data_index_q;
    assign read_load = read_wait_q;

    assign pattern_view = pattern_copy_valid_q ? pattern_copy_q : '0;
    assign drain_view = drain_copy_valid_q ? drain_copy_q : '0;

    assign {view_armed,
            view_configured,
            view_sweeping,
            view_pin_mask,
            view_delay,
            view_row_shift,
            view_column_shift,
            view_row_bits,
            view_sticky_pins,
            view_drops_full,
            view_drops_burst,
            view_records_written} = pattern_view;

    always_comb begin
        read_data = '0;
        case (read_index)
            INDEX_ID: begin
                read_data = ID_VALUE;
            end
            INDEX_STATUS: begin
                read_data[0] = busy;
                read_data[3:1] = command_shown;
                read_data[8] = view_armed;
                read_data[9] = view_configured;
                read_data[10] = view_sweeping;
                read_data[16] = refused_q;
                read_data[17] = aborted_q;
            end
            INDEX_PIN_MASK + 10'd0: begin
                read_data[15:0] = shadow_pin_mask_q[0];
            end
            INDEX_PIN_MASK + 10'd1: begin
                read_data[15:0] = shadow_pin_mask_q[1];
            end
            INDEX_PIN_MASK + 10'd2: begin
                read_data[15:0] = shadow_pin_mask_q[2];
            end
            INDEX_PIN_MASK + 10'd3: begin
                read_data[15:0] = shadow_pin_mask_q[3];
            end
            INDEX_DELAY: begin
                read_data[5:0] = shadow_delay_q;
            end
            INDEX_CELL: begin
                read_data[4:0] = shadow_row_shift_q;
                read_data[11:8] = shadow_column_shift_q;
                read_data[18:16] = shadow_row_bits_q;
            end
            INDEX_APPLIED_PIN_MASK + 10'd0: begin
                read_data[15:0] = view_pin_mask[0];
            end
            INDEX_APPLIED_PIN_MASK + 10'd1: begin
                read_data[15:0] = view_pin_mask[1];
            end
            INDEX_APPLIED_PIN_MASK + 10'd2: begin
                read_data[15:0] = view_pin_mask[2];
            end
            INDEX_APPLIED_PIN_MASK + 10'd3: begin
                read_data[15:0] = view_pin_mask[3];
            end
            INDEX_APPLIED_DELAY: begin
                read_data[5:0] = view_delay;
            end
            INDEX_APPLIED_CELL: begin
                read_data[4:0] = view_row_shift;
                read_data[11:8] = view_column_shift;
                read_data[18:16] = view_row_bits;
            end
            INDEX_STICKY_PINS + 10'd0: begin
                read_data[15:0] = view_sticky_pins[0];
            end
            INDEX_STICKY_PINS + 10'd1: begin
                read_data[15:0] = view_sticky_pins[1];
            end
            INDEX_STICKY_PINS + 10'd2: begin
                read_data[15:0] = view_sticky_pins[2];
            end
            INDEX_STICKY_PINS + 10'd3: begin
                read_data[15:0] = view_sticky_pins[3];
            end
            INDEX_DROPS + 10'd0: begin
                read_data = {view_drops_burst[0], view_drops_full[0]};
            end
            INDEX_DROPS + 10'd1: begin
                read_data = {view_drops_burst[1], view_drops_full[1]};
            end
            INDEX_DROPS + 10'd2: begin
                read_data = {view_drops_burst[2], view_drops_full[2]};
            end
            INDEX_DROPS + 10'd3: begin
                read_data = {view_drops_burst[3], view_drops_full[3]};
            end
            INDEX_RECORDS_WRITTEN: begin
                read_data = view_records_written;
            end
            INDEX_RECORDS_DRAINED: begin
                read_data = drain_view;
            end
            default: begin
                read_data = '0;
            end
        endcase
    end

    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            read_data_q <= '0;
        end else begin
            read_data_q <= read_load ? read_data : '0;
        end
    end

    assign ahb_hrdata = read_data_q;

    // clk_pat: command server

    flu_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_command_request_sync (
        .clk   (clk_pat),
        .rst_n (rst_pat_n),
        .d     (command_request_q),
        .q     (command_request_sync)
    );

    // a request seen in the first three cycles after a pattern reset was raised before or
    // during that reset, so it is answered as aborted without acting.
    always_ff @(posedge clk_pat or negedge rst_pat_n) begin
        if (!rst_pat_n) begin
            pattern_startup_q <= '0;
        end else if (pattern_startup_q != 2'd3) begin
            pattern_startup_q <= pattern_startup_q + 2'd1;
        end
    end

    assign pattern_synced = pattern_startup_q[1];
    assign startup_window = pattern_startup_q != 2'd3;

    // command code into clk_pat
    always_ff @(posedge clk_pat) begin
        if (server_state_q == SERVER_IDLE && command_request_sync) begin
            pattern_command_q <= command_q;
            request_stale_q <= startup_window;
        end
    end

    assign sweep_command = pattern_command_q == COMMAND_DUMP
                           || pattern_command_q == COMMAND_CLEAR
                           || pattern_command_q == COMMAND_DUMP_CLEAR;

    always_comb begin
        case (pattern_command_q)
            COMMAND_ARM: begin
                refuse_command = !configured || sweep_active;
            end
            COMMAND_APPLY: begin
                refuse_command = armed;
            end
            COMMAND_DUMP, COMMAND_CLEAR, COMMAND_DUMP_CLEAR: begin
                refuse_command = armed || sweep_active;
            end
            default: begin
                refuse_command = 1'b0;
            end
        endcase
    end

    assign serve = server_state_q == SERVER_TAKE;
    assign act = serve && !request_stale_q && !refuse_command;
    assign start = act && sweep_command;
    assign finish = server_state_q == SERVER_SWEEP && command_request_sync && sweep_done;
    assign respond = serve && !start || finish;
    assign respond_refused = serve && !request_stale_q && refuse_command;
    assign respond_aborted = serve ? request_stale_q : sweep_aborted;

    assign applied = {pin_mask, delay, row_shift, column_shift, row_bits};

    always_ff @(posedge clk_pat or negedge rst_pat_n) begin
        if (!rst_pat_n) begin
            server_state_q <= SERVER_IDLE;
            command_ack_q <= 1'b0;
        end else begin
            case (server_state_q)
                SERVER_IDLE: begin
                    if (command_request_sync) begin
                        server_state_q <= SERVER_TAKE;
                    end
                end
                SERVER_TAKE: begin
                    if (start) begin
                        server_state_q <= SERVER_SWEEP;
                    end else begin
                        server_state_q <= SERVER_ACK;
                        command_ack_q <= 1'b1;
                    end
                end
                SERVER_SWEEP: begin
                    // hclk was reset under a running sweep: finish it without reporting
                    if (!command_request_sync) begin
                        server_state_q <= SERVER_IDLE;
                    end else if (finish) begin
                        server_state_q <= SERVER_ACK;
                        command_ack_q <= 1'b1;
                    end
                end
                default: begin
                    if (!command_request_sync) begin
                        server_state_q <= SERVER_IDLE;
                        command_ack_q <= 1'b0;
                    end
                end
            endcase
        end
    end

    // pattern state and applied set
    always_ff @(posedge clk_pat or negedge rst_pat_n) begin
        if (!rst_pat_n) begin
            armed <= 1'b0;
            configured <= 1'b0;
            pin_mask <= '0;
            delay <= '0;
            row_shift <= '0;
            column_shift <= '0;
            row_bits <= '0;
            clear_sticky <= 1'b0;
            sweep_start <= 1'b0;
            sweep_dump <= 1'b0;
            sweep_clear <= 1'b0;
        end else begin
            clear_sticky <= act && pattern_command_q == COMMAND_CLEAR_STICKY;
            sweep_start <= start;
            if (act && pattern_command_q == COMMAND_ARM) begin
                armed <= 1'b1;
            end
            if (act && pattern_command_q == COMMAND_DISARM) begin
                armed <= 1'b0;
            end
            if (act && pattern_command_q == COMMAND_APPLY) begin
                {pin_mask, delay, row_shift, column_shift, row_bits} <= transfer_q;
                configured <= 1'b1;
            end
            if (start) begin
                sweep_dump <= pattern_command_q != COMMAND_CLEAR;
                sweep_clear <= pattern_command_q != COMMAND_DUMP;
            end
        end
    end

    // result, held with the acknowledge
    always_ff @(posedge clk_pat) begin
        if (respond) begin
            result_refused_q <= respond_refused;
            result_aborted_q <= respond_aborted;
        end
    end

    // clk_pat: status snapshot
    // the request synchronizer reads its reset value in the first cycle after a pattern reset,
    // so a low request counts only from the second cycle on. a request that was high across the
    // reset is answered without a snapshot, because hclk may still be copying the old one.

    flu_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_snapshot_request_sync (
        .clk   (clk_pat),
        .rst_n (rst_pat_n),
        .d     (pattern_request_q),
        .q     (snapshot_request_sync)
    );

    always_ff @(posedge clk_pat or negedge rst_pat_n) begin
        if (!rst_pat_n) begin
            snapshot_seen_low_q <= 1'b0;
            snapshot_ack_q <= 1'b0;
        end else begin
            if (!snapshot_ack_q && snapshot_request_sync) begin
                snapshot_ack_q <= 1'b1;
                snapshot_seen_low_q <= 1'b0;
            end else if (!snapshot_request_sync) begin
                snapshot_ack_q <= 1'b0;
                if (pattern_synced) begin
                    snapshot_seen_low_q <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk_pat) begin
        if (!snapshot_ack_q && snapshot_request_sync) begin
            snapshot_loaded_q <= snapshot_seen_low_q;
        end
        if (!snapshot_ack_q && snapshot_request_sync && snapshot_seen_low_q) begin
            snapshot_q <= {armed,
                           configured,
                           sweep_active,
                           applied,
                           sticky_pins,
                           drops_full,
                           drops_burst,
                           records_written};
        end
    end

    // clk_drain: status snapshot

    flu_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_drain_request_sync (
        .clk   (clk_drain),
        .rst_n (rst_drain_n),
        .d     (drain_request_q),
        .q     (drain_request_sync)
    );

    always_ff @(posedge clk_drain or negedge rst_drain_n) begin
        if (!rst_drain_n) begin
            drain_startup_q <= '0;
            drain_seen_low_q <= 1'b0;
            drain_ack_q <= 1'b0;
        end else begin
            if (!drain_startup_q[1]) begin
                drain_startup_q <= drain_startup_q + 2'd1;
            end
            if (!drain_ack_q && drain_request_sync) begin
                drain_ack_q <= 1'b1;
                drain_seen_low_q <= 1'b0;
            end else if (!drain_request_sync) begin
                drain_ack_q <= 1'b0;
                if (drain_startup_q[1]) begin
                    drain_seen_low_q <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk_drain) begin
        if (!drain_ack_q && drain_request_sync) begin
            drain_loaded_q <= drain_seen_low_q;
        end
        if (!drain_ack_q && drain_request_sync && drain_seen_low_q) begin
            drain_snapshot_q <= records_drained;
        end
    end

endmodule
