module flu_tb;
  import flu_model_pkg::*;

  // register map
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] PIN_MASK = 12'h010;
  localparam logic [11:0] DELAY = 12'h020;
  localparam logic [11:0] CELL = 12'h024;
  localparam logic [11:0] APPLIED_PIN_MASK = 12'h030;
  localparam logic [11:0] APPLIED_DELAY = 12'h040;
  localparam logic [11:0] APPLIED_CELL = 12'h044;
  localparam logic [11:0] STICKY_PINS = 12'h050;
  localparam logic [11:0] DROPS = 12'h060;
  localparam logic [11:0] RECORDS_WRITTEN = 12'h070;
  localparam logic [11:0] RECORDS_DRAINED = 12'h074;
  localparam logic [11:0] COMMAND_BASE = 12'h080;

  localparam logic [31:0] ID_VALUE = 32'h464C_5501;

  localparam int ARM = 1;
  localparam int DISARM = 2;
  localparam int APPLY = 3;
  localparam int DUMP = 4;
  localparam int CLEAR = 5;
  localparam int DUMP_CLEAR = 6;
  localparam int CLEAR_STICKY = 7;

  localparam int BUSY_BIT = 0;
  localparam int ARMED_BIT = 8;
  localparam int CONFIGURED_BIT = 9;
  localparam int SWEEPING_BIT = 10;
  localparam int REFUSED_BIT = 16;
  localparam int ABORTED_BIT = 17;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  // stimulus modes
  localparam int GEN_IDLE = 0;
  localparam int GEN_WORKLOAD = 1;
  localparam int GEN_RANDOM = 2;
  localparam int GEN_BURST = 3;
  localparam int GEN_SINGLE = 4;
  localparam int GEN_WINDOW = 5;
  localparam int GEN_ALIGN = 6;
  localparam int GEN_DIRECTED = 7;

  localparam int DRAIN_LOW = 0;
  localparam int DRAIN_HIGH = 1;
  localparam int DRAIN_RANDOM = 2;

  localparam realtime COMMAND_LIMIT = 5us;
  localparam realtime SWEEP_LIMIT = 400us;
  localparam realtime STATUS_SETTLE = 500ns;
  localparam realtime STATUS_DELAY = 400ns;
  localparam realtime COMMAND_TIME = 600ns;
  localparam int BUFFER_RECORDS = 256;

  // ports
  logic         clk_pat;
  logic         rst_pat_n;
  logic         clk_drain;
  logic         rst_drain_n;
  logic         hclk;
  logic         hresetn;
  logic [3:0]   cmp_valid;
  logic [255:0] cmp_data;
  logic [29:0]  pg_addr;
  logic         pg_start;
  logic         drain_valid;
  logic [63:0]  drain_data;
  logic         drain_ready;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  flu dut (
      .clk_pat      (clk_pat),
      .rst_pat_n    (rst_pat_n),
      .clk_drain    (clk_drain),
      .rst_drain_n  (rst_drain_n),
      .hclk         (hclk),
      .hresetn      (hresetn),
      .cmp_valid    (cmp_valid),
      .cmp_data     (cmp_data),
      .pg_addr      (pg_addr),
      .pg_start     (pg_start),
      .drain_valid  (drain_valid),
      .drain_data   (drain_data),
      .drain_ready  (drain_ready),
      .ahb_hsel     (ahb_hsel),
      .ahb_haddr    (ahb_haddr),
      .ahb_htrans   (ahb_htrans),
      .ahb_hwrite   (ahb_hwrite),
      .ahb_hsize    (ahb_hsize),
      .ahb_hwdata   (ahb_hwdata),
      .ahb_hready   (ahb_hready),
      .ahb_hrdata   (ahb_hrdata),
      .ahb_hreadyout(ahb_hreadyout),
      .ahb_hresp    (ahb_hresp),
      .scan_en      (scan_en),
      .test_mode    (test_mode),
      .scan_in      (scan_in),
      .scan_out     (scan_out)
  );

  flu_model model (
      .clk_pat  (clk_pat),
      .cmp_valid(cmp_valid),
      .cmp_data (cmp_data),
      .pg_addr  (pg_addr),
      .pg_start (pg_start)
  );

  // the only slave on the bus
  assign ahb_hready = ahb_hreadyout;

  // clocks
  real pat_period_ns = 12.5;
  real drain_period_ns = 16.0;
  real hclk_period_ns = 20.0;

  initial begin
    clk_pat = 0;
    if (!$value$plusargs("period_ns=%f", pat_period_ns))
      pat_period_ns = 12.5;
    #(2.1ns);
    forever begin
      #(pat_period_ns * 0.5ns);
      clk_pat = ~clk_pat;
    end
  end

  initial begin
    clk_drain = 0;
    #(5.3ns);
    forever begin
      #(drain_period_ns * 0.5ns);
      clk_drain = ~clk_drain;
    end
  end

  initial begin
    hclk = 0;
    #(3.7ns);
    forever begin
      #(hclk_period_ns * 0.5ns);
      hclk = ~hclk;
    end
  end

  // verdict
  string test_name;
  int    errors = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 40)
      $display("ERROR at %0.1f ns: %s", $realtime / 1ns, text);
  endfunction

  task automatic finish_run();
    $display("bus: reads %0d with one wait state, %0d other (%0d after a write, %0d after ERROR), writes %0d, refused %0d",
             reads_one_wait, reads_other_waits, reads_after_write, reads_after_refusal, writes_done, writes_refused);
    if (busy_longest > 0)
      $display("commands: longest busy time seen %0.0f ns", busy_longest / 1ns);
    if (model.errors != 0)
      $display("model reported %0d errors", model.errors);
    if (errors != 0 || model.errors != 0)
      $display("BENCH FAIL %s: %0d errors", test_name, errors + model.errors);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  // a failure that leaves nothing further to check
  task automatic stop_run(input string text);
    fail(text);
    finish_run();
  endtask

  task automatic watchdog(input realtime limit);
    #(limit);
    stop_run($sformatf("watchdog: test %s still running after %0.0f us", test_name, limit / 1us));
  endtask

  // AHB-Lite master
  typedef struct {
    logic [1:0]  trans;
    bit          write;
    bit          select;
    logic [11:0] address;
    logic [31:0] data;
    logic [2:0]  size;
  } transfer_t;

  transfer_t   bus_queue [$];
  logic [31:0] bus_data [$];
  bit          bus_error [$];
  realtime     bus_time [$];
  int          bus_waits [$];

  // transfers by their responses
  int          reads_one_wait = 0;
  int          reads_other_waits = 0;
  int          reads_after_write = 0;
  int          reads_after_refusal = 0;
  int          writes_done = 0;
  int          writes_refused = 0;

  function automatic transfer_t nonseq(input bit write, input logic [11:0] address, input logic [31:0] data);
    transfer_t transfer;
    transfer.trans = HTRANS_NONSEQ;
    transfer.write = write;
    transfer.select = 1;
    transfer.address = address;
    transfer.data = data;
    transfer.size = 3'd2;
    return transfer;
  endfunction

  function automatic transfer_t write_of(input logic [11:0] address, input logic [31:0] data);
    return nonseq(1, address, data);
  endfunction

  function automatic transfer_t read_of(input logic [11:0] address);
    return nonseq(0, address, $urandom());
  endfunction

  function automatic void drive_address(input transfer_t transfer);
    ahb_hsel = transfer.select;
    ahb_haddr = transfer.address;
    ahb_htrans = transfer.trans;
    ahb_hwrite = transfer.write;
    ahb_hsize = transfer.size;
  endfunction

  function automatic void drive_idle();
    ahb_hsel = 0;
    ahb_haddr = 12'($urandom());
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'($urandom());
    ahb_hsize = 3'd2;
  endfunction

  // Tasks are copied into each of their callers by the simulator, so the longer ones run once, each in a
  // process of its own, and are called through a request count. A bus sequence starts just after an hclk
  // edge, the next one or the present one, and ends just after one.
  int bus_requests = 0;
  int bus_served = 0;
  bit bus_wait_edge = 1;

  task automatic bus_call(input bit next_edge);
    bus_wait_edge = next_edge;
    bus_requests++;
    wait (bus_served == bus_requests);
  endtask

  task automatic bus_run();
    bus_call(0);
  endtask

  always begin
    wait (bus_requests != bus_served);
    if (bus_wait_edge) begin
      @(posedge hclk);
      #(1ns);
    end
    serve_bus();
    bus_served++;
  end

  function automatic bit active(input transfer_t transfer);
    return transfer.select && transfer.trans[1];
  endfunction

  task automatic serve_bus();
    int   issued;
    int   completing;
    int   waits;
    int   expected_waits;
    bit   ready;
    bit   response;
    bit   first_response;
    bit   in_reset;
    bit   taken;
    bit   after_write;
    bit   after_refusal;
    bit   write_taken;
    bit   write_refused;
    logic [31:0] read_data;

    bus_data.delete();
    bus_error.delete();
    bus_time.delete();
    bus_waits.delete();
    issued = 0;
    completing = -1;
    waits = 0;
    expected_waits = 0;
    first_response = 0;
    taken = 0;
    after_write = 0;
    after_refusal = 0;
    write_taken = 0;
    write_refused = 0;
    while (issued < bus_queue.size() || completing >= 0) begin
      if (issued < bus_queue.size())
        drive_address(bus_queue[issued]);
      else
        drive_idle();
      if (completing >= 0 && bus_queue[completing].write)
        ahb_hwdata = bus_queue[completing].data;
      else
        ahb_hwdata = $urandom();

      @(negedge hclk);
      ready = ahb_hreadyout;
      response = ahb_hresp;
      read_data = ahb_hrdata;
      @(posedge hclk);
      in_reset = !hresetn;
      #(1ns);

      if (completing < 0) begin
        if (!ready)
          fail("ahb_hreadyout low with no transfer in its data phase");
      end
      else if (!ready) begin
        waits++;
        if (waits == 1)
          first_response = response;
        if (!response && expected_waits == 0)
          fail($sformatf("wait state on the transfer to 0x%03h", bus_queue[completing].address));
        if (waits > 8)
          stop_run("ahb_hreadyout stays low");
        continue;
      end
      else begin
        if (response && (waits != 1 || !first_response))
          fail($sformatf("ERROR response to 0x%03h without its first cycle (hreadyout low, hresp high)",
                         bus_queue[completing].address));
        if (!response && waits != expected_waits)
          fail($sformatf("OKAY response to 0x%03h (write %0d) after %0d wait states, expected %0d",
                         bus_queue[completing].address, bus_queue[completing].write, waits, expected_waits));
        if (!response && waits != 0 && first_response)
          fail($sformatf("OKAY response to 0x%03h after a wait state with ahb_hresp high",
                         bus_queue[completing].address));
        if (taken && !bus_queue[completing].write) begin
          if (waits == 1)
            reads_one_wait++;
          else
            reads_other_waits++;
          if (after_write)
            reads_after_write++;
          if (after_refusal)
            reads_after_refusal++;
        end
        if (taken && bus_queue[completing].write) begin
          if (response)
            writes_refused++;
          else
            writes_done++;
        end
        bus_data.push_back(read_data);
        bus_error.push_back(response);
        bus_time.push_back($realtime);
        bus_waits.push_back(waits);
        // the transfer that completes next had its address phase in this one's last data-phase cycle
        write_taken = taken && !response && bus_queue[completing].write;
        write_refused = response && bus_queue[completing].write;
        waits = 0;
      end

      if (ready) begin
        if (issued < bus_queue.size()) begin
          completing = issued;
          issued++;
          taken = !in_reset && active(bus_queue[completing]);
          expected_waits = taken && !bus_queue[completing].write;
          after_write = write_taken;
          after_refusal = write_refused;
        end
        else
          completing = -1;
        write_taken = 0;
        write_refused = 0;
      end
    end
    drive_idle();
  endtask

  int write_register_requests = 0;
  int write_register_served = 0;
  logic [11:0] write_register_address;
  logic [31:0] write_register_data;
  bit write_register_error;

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, output bit error);
    write_register_address = address;
    write_register_data = data;
    write_register_requests++;
    wait (write_register_served == write_register_requests);
    error = write_register_error;
  endtask

  always begin
    wait (write_register_requests != write_register_served);
    write_register_body(write_register_address, write_register_data, write_register_error);
    write_register_served++;
  end

  task automatic write_register_body(input logic [11:0] address, input logic [31:0] data, output bit error);
    bus_queue.delete();
    bus_queue.push_back(write_of(address, data));
    bus_call(1);
    error = bus_error[0];
  endtask

  int read_register_requests = 0;
  int read_register_served = 0;
  logic [11:0] read_register_address;
  logic [31:0] read_register_data;
  bit read_register_error;

  task automatic read_register(input logic [11:0] address, output logic [31:0] data, output bit error);
    read_register_address = address;
    read_register_requests++;
    wait (read_register_served == read_register_requests);
    data = read_register_data;
    error = read_register_error;
  endtask

  always begin
    wait (read_register_requests != read_register_served);
    read_register_body(read_register_address, read_register_data, read_register_error);
    read_register_served++;
  end

  task automatic read_register_body(input logic [11:0] address, output logic [31:0] data, output bit error);
    bus_queue.delete();
    bus_queue.push_back(read_of(address));
    bus_call(1);
    data = bus_data[0];
    error = bus_error[0];
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
    bit error;
    write_register(address, data, error);
    if (error)
      fail($sformatf("write of 0x%08h to 0x%03h got ERROR", data, address));
  endtask

  task automatic read_ok(input logic [11:0] address, output logic [31:0] data);
    bit error;
    read_register(address, data, error);
    if (error)
      fail($sformatf("read of 0x%03h got ERROR", address));
  endtask

  int expect_register_requests = 0;
  int expect_register_served = 0;
  logic [11:0] expect_register_address;
  logic [31:0] expect_register_expected;
  logic [31:0] expect_register_care;
  string expect_register_what;

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] care, input string what);
    expect_register_address = address;
    expect_register_expected = expected;
    expect_register_care = care;
    expect_register_what = what;
    expect_register_requests++;
    wait (expect_register_served == expect_register_requests);
  endtask

  always begin
    wait (expect_register_requests != expect_register_served);
    expect_register_body(expect_register_address, expect_register_expected, expect_register_care, expect_register_what);
    expect_register_served++;
  end

  task automatic expect_register_body(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] care,
                                 input string what);
    logic [31:0] data;
    read_ok(address, data);
    if (((data ^ expected) & care) != 0)
      fail($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h", what, address, data & care, expected & care));
  endtask

  task automatic read_status(output logic [31:0] status);
    read_ok(STATUS, status);
  endtask

  int wait_not_busy_requests = 0;
  int wait_not_busy_served = 0;
  realtime wait_not_busy_limit;
  logic [31:0] wait_not_busy_status;

  task automatic wait_not_busy(input realtime limit, output logic [31:0] status);
    wait_not_busy_limit = limit;
    wait_not_busy_requests++;
    wait (wait_not_busy_served == wait_not_busy_requests);
    status = wait_not_busy_status;
  endtask

  always begin
    wait (wait_not_busy_requests != wait_not_busy_served);
    wait_not_busy_body(wait_not_busy_limit, wait_not_busy_status);
    wait_not_busy_served++;
  end

  // time at which the last STATUS read that showed BUSY returned
  realtime busy_seen = 0;
  realtime busy_longest = 0;

  task automatic wait_not_busy_body(input realtime limit, output logic [31:0] status);
    realtime started;
    started = $realtime;
    forever begin
      read_status(status);
      if (!status[BUSY_BIT])
        break;
      busy_seen = $realtime;
      if ($realtime - started > limit)
        stop_run($sformatf("STATUS.BUSY still set after %0.0f ns (STATUS 0x%08h)", limit / 1ns, status));
      if (limit > 20us)
        #(2us);
    end
  endtask

  function automatic logic [11:0] command_register(input int code);
    return COMMAND_BASE + 12'(4 * (code - 1));
  endfunction

  // stimulus on the compare and address ports
  int     gen_mode = GEN_IDLE;
  longint gen_first = 0;
  longint gen_last = -1;
  int     gen_site = 0;
  int     gen_sites = 4'hF;
  int     gen_period = 1;
  int     gen_valid_percent = 100;
  real    gen_rate = 0.5;
  real    gen_burst = 16.0;
  real    tokens = 0.0;
  int     gen_restart_permille = 0;
  longint gen_vectors = 0;
  longint gen_new_vectors = 0;
  int     delay_now = 0;
  bit     hold_start = 0;

  logic [29:0] plan_address [64];
  longint      plan_edge [64];
  logic [29:0] hot [16];

  logic [31:0] window_bits [int];

  logic [29:0] directed_address [$];
  logic [3:0]  directed_valid [$];
  logic [255:0] directed_data [$];

  initial begin
    for (int i = 0; i < 64; i++) begin
      plan_edge[i] = -1;
      plan_address[i] = '0;
    end
    cmp_valid = '0;
    cmp_data = '0;
    pg_addr = '0;
    pg_start = 0;
  end

  function automatic logic [29:0] random_address();
    return 30'($urandom());
  endfunction

  function automatic void new_hot_set();
    for (int i = 0; i < 16; i++)
      hot[i] = random_address();
  endfunction

  function automatic logic [29:0] planned(input longint m);
    return plan_address[int'(m % 64)];
  endfunction

  function automatic logic [29:0] choose_address(input longint m);
    int pick;
    int offset;
    pick = $urandom_range(99);
    offset = int'(m - gen_first);
    case (gen_mode)
      GEN_ALIGN, GEN_SINGLE:
        return random_address();
      GEN_WINDOW: begin
        if (pick < 30 && m - 1 >= gen_first)
          return planned(m - 1);
        if (pick < 45 && m - 2 >= gen_first)
          return planned(m - 2);
        if (pick < 60 && m - 3 >= gen_first)
          return planned(m - 3);
        return hot[$urandom_range(7)];
      end
      GEN_DIRECTED:
        return directed_address[offset];
      GEN_BURST: begin
        if (pick < 8 && m - 1 >= gen_first)
          return planned(m - 1);
        if (pick < 12 && m - 2 >= gen_first)
          return planned(m - 2);
        if (pick < 15 && m - 3 >= gen_first)
          return planned(m - 3);
        return random_address();
      end
      default: begin
        if (pick < 20 && m - 1 >= gen_first)
          return planned(m - 1);
        if (pick < 30 && m - 2 >= gen_first)
          return planned(m - 2);
        if (pick < 40 && m - 3 >= gen_first)
          return planned(m - 3);
        if (pick < 80)
          return hot[$urandom_range(15)];
        return random_address();
      end
    endcase
  endfunction

  function automatic int pick_bit(input logic [31:0] from);
    int count;
    int chosen;
    count = $countones(from);
    chosen = $urandom_range(count - 1);
    for (int i = 0; i < 32; i++)
      if (from[i]) begin
        if (chosen == 0)
          return i;
        chosen--;
      end
    return 0;
  endfunction

  // compare data for one site whose folded fail word is fail
  function automatic logic [63:0] spread(input logic [31:0] fail, input logic [15:0] mask);
    logic [63:0] data;
    int choice;
    data = '0;
    for (int d = 0; d < 16; d++) begin
      for (int half = 0; half < 2; half++) begin
        if (fail[16*half + d]) begin
          choice = $urandom_range(2);
          if (choice != 1)
            data[16*(2*half) + d] = 1;
          if (choice != 0)
            data[16*(2*half + 1) + d] = 1;
        end
      end
      if (mask[d])
        for (int b = 0; b < 4; b++)
          data[16*b + d] = 1'($urandom());
    end
    return data;
  endfunction

  // the fail word of one vector: new bits when asked and possible, and some bits already set
  function automatic logic [31:0] choose_fail(input logic [31:0] current, input logic [15:0] mask, input bit want_new,
                                              input bit with_old);
    logic [31:0] usable;
    logic [31:0] free;
    logic [31:0] fail;
    usable = ~{mask, mask};
    free = ~current & usable;
    fail = '0;
    if (want_new && free != 0) begin
      fail[pick_bit(free)] = 1;
      if ($urandom_range(3) == 0)
        fail[pick_bit(free)] = 1;
    end
    if (with_old && (current & usable) != 0 && $urandom_range(1) == 0)
      fail |= current & usable & $urandom();
    return fail;
  endfunction

  function automatic logic [31:0] word_now(input int site, input logic [29:0] address);
    int tile;
    int word;
    tile = model.tile_of(site, address);
    word = model.word_address(address, model.applied);
    if (window_bits.exists(tile * 512 + word))
      return model.bitmap[tile][word] | window_bits[tile * 512 + word];
    return model.bitmap[tile][word];
  endfunction

  function automatic void note_window_bits(input int site, input logic [29:0] address, input logic [31:0] fail);
    int key;
    key = model.tile_of(site, address) * 512 + model.word_address(address, model.applied);
    if (window_bits.exists(key))
      window_bits[key] |= fail;
    else
      window_bits[key] = fail;
  endfunction

  always @(negedge clk_pat)
    drive_pattern();

  function automatic void drive_pattern();
    longint      n;
    longint      m;
    logic [29:0] address;
    logic [3:0]  valid;
    logic [255:0] data;
    logic [31:0] current;
    logic [31:0] fail;
    logic [15:0] mask;
    bit          want_new;
    bit          active;
    int          offset;

    n = model.edge_count;
    m = n + delay_now;
    offset = int'(n - gen_first);

    // address of the vector that will be sampled at edge m
    active = gen_mode != GEN_IDLE && m >= gen_first && m <= gen_last;
    if (active) begin
      address = choose_address(m);
      pg_start = !hold_start
                 && (m == gen_first || (gen_restart_permille != 0 && $urandom_range(999) < gen_restart_permille));
    end
    else begin
      address = random_address();
      pg_start = !hold_start && $urandom_range(99) == 0;
    end
    pg_addr = address;
    plan_address[int'(m % 64)] = address;
    plan_edge[int'(m % 64)] = m;

    // compare result sampled at edge n
    for (int i = 0; i < 8; i++)
      data[32*i +: 32] = $urandom();
    valid = '0;
    active = gen_mode != GEN_IDLE && n >= gen_first && n <= gen_last && plan_edge[int'(n % 64)] == n;
    if (active) begin
      address = plan_address[int'(n % 64)];
      if (gen_mode == GEN_WINDOW && n == gen_first)
        model.hold_merges = 1;
      tokens = tokens + gen_rate;
      if (tokens > gen_burst)
        tokens = gen_burst;
      for (int s = 0; s < 4; s++) begin
        mask = model.applied.pin_mask[s];
        current = word_now(s, address);
        case (gen_mode)
          GEN_WORKLOAD, GEN_RANDOM: begin
            valid[s] = gen_sites[s] && $urandom_range(99) < gen_valid_percent;
            want_new = tokens >= 1.0 && $urandom_range(3) == 0;
            fail = valid[s] && $urandom_range(99) < 60 ? choose_fail(current, mask, want_new, 1) : '0;
          end
          GEN_BURST: begin
            valid[s] = gen_sites[s] && ((n - gen_first) % gen_period) == 0;
            fail = choose_fail(current, mask, 1, 1);
          end
          GEN_SINGLE, GEN_ALIGN: begin
            valid[s] = s == gen_site && ((n - gen_first) % gen_period) == 0;
            fail = choose_fail(current, mask, 1, gen_mode == GEN_ALIGN);
          end
          GEN_WINDOW: begin
            valid[s] = s == gen_site;
            fail = choose_fail(current, mask, 1, 1);
            if (valid[s] && (fail & ~current) == 0)
              valid[s] = 0;
            if (valid[s])
              note_window_bits(s, address, fail);
          end
          GEN_DIRECTED: begin
            valid[s] = directed_valid[offset][s];
            fail = '0;
          end
          default: begin
            fail = '0;
          end
        endcase
        if (gen_mode == GEN_DIRECTED)
          data[64*s +: 64] = directed_data[offset][64*s +: 64];
        else
          data[64*s +: 64] = spread(valid[s] ? fail : '0, mask);
        if (valid[s]) begin
          gen_vectors++;
          if ((fail & ~current) != 0) begin
            gen_new_vectors++;
            if (gen_mode == GEN_WORKLOAD || gen_mode == GEN_RANDOM)
              tokens = tokens - 1.0;
          end
        end
      end
    end
    cmp_valid = valid;
    cmp_data = data;
  endfunction

  // traffic for a number of cycles from a fresh pattern start
  task automatic start_traffic(input int mode, input int cycles);
    longint first;
    first = model.edge_count + delay_now + 3;
    if (first <= model.delay_settled_edge)
      first = model.delay_settled_edge + 1;
    new_hot_set();
    gen_vectors = 0;
    gen_new_vectors = 0;
    tokens = 0.0;
    gen_first = first;
    gen_last = first + cycles - 1;
    gen_mode = mode;
  endtask

  task automatic finish_traffic();
    wait (model.edge_count > gen_last + 1);
    gen_mode = GEN_IDLE;
    repeat (12)
      @(posedge clk_pat);
  endtask

  task automatic run_traffic(input int mode, input int cycles);
    start_traffic(mode, cycles);
    finish_traffic();
  endtask

  // drain port
  int          drain_mode = DRAIN_HIGH;
  int          drain_percent = 100;
  bit          monitor_drain = 0;
  bit          offer_pending = 0;
  logic [63:0] offer_data = '0;
  bit          defer_stream = 0;
  logic [63:0] deferred [$];
  longint      drained_since_reset = 0;
  longint      dumps_taken = 0;
  longint      fails_taken = 0;
  realtime     last_take = 0;

  // the count at the port and the time of each change, against which RECORDS_DRAINED is read
  realtime     drained_times [$];
  longint      drained_values [$];

  initial drain_ready = 0;

  function automatic void note_drained();
    drained_times.push_back($realtime);
    drained_values.push_back(drained_since_reset);
  endfunction

  // The read data is registered one hclk cycle before the read returns, so a value held up to
  // STATUS_DELAY before that is accepted.
  function automatic bit drained_recent(input logic [31:0] value, input realtime at);
    realtime oldest;
    oldest = at - STATUS_DELAY - hclk_period_ns * 1ns;
    for (int i = drained_times.size() - 1; i >= 0; i--) begin
      if (drained_times[i] > at)
        continue;
      if (32'(drained_values[i]) == value)
        return 1;
      if (drained_times[i] <= oldest)
        return 0;
    end
    return value == 0;
  endfunction

  always @(negedge clk_drain) begin
    case (drain_mode)
      DRAIN_LOW: drain_ready = 0;
      DRAIN_HIGH: drain_ready = 1;
      default: drain_ready = $urandom_range(99) < drain_percent;
    endcase
  end

  function automatic void check_record(input logic [63:0] record);
    string problem;
    problem = model.observe(record);
    if (problem != "")
      fail(problem);
  endfunction

  bit log_taken = 0;
  bit taken_records [logic [63:0]];

  function automatic void take(input logic [63:0] record);
    if (log_taken)
      taken_records[record] = 1;
    drained_since_reset++;
    note_drained();
    last_take = $realtime;
    // a zero lane mask marks a dump record
    if (record[7:0] == 0) begin
      dumps_taken++;
      if (record[51:40] != 0)
        fail($sformatf("dump record %016h has non-zero bits 51:40", record));
    end
    else
      fails_taken++;
    if (defer_stream)
      deferred.push_back(record);
    else
      check_record(record);
  endfunction

  always @(posedge clk_drain) begin
    if (monitor_drain) begin
      if (!rst_drain_n) begin
        if (drain_valid)
          fail("drain_valid high while rst_drain_n is asserted");
        offer_pending = 0;
      end
      else begin
        if (offer_pending && (!drain_valid || drain_data !== offer_data))
          fail($sformatf("offered record %016h withdrawn or changed before it was taken", offer_data));
        if (drain_valid && drain_ready)
          take(drain_data);
        offer_pending = drain_valid && !drain_ready;
        offer_data = drain_data;
      end
    end
  end

  // the AHB slave in reset
  bit monitor_bus = 0;

  always @(posedge hclk)
    if (monitor_bus && !hresetn && !ahb_hreadyout)
      fail("ahb_hreadyout low while hresetn is asserted");

  // read data only in the last data-phase cycle of a read
  bit read_data_phase = 0;

  always @(negedge hclk) begin
    if (monitor_bus && ahb_hrdata != 0 && !(read_data_phase && ahb_hreadyout))
      fail($sformatf("ahb_hrdata 0x%08h outside the last data-phase cycle of a read", ahb_hrdata));
    if (!hresetn)
      read_data_phase = 0;
    else if (ahb_hreadyout)
      read_data_phase = ahb_hsel && ahb_htrans[1] && !ahb_hwrite;
  end

  // resets and start-up
  task automatic assert_pattern_reset();
    rst_pat_n = 0;
    model.pattern_reset(1);
    delay_now = 0;
  endtask

  task automatic release_pattern_reset();
    rst_pat_n = 1;
    model.pattern_reset(0);
  endtask

  task automatic assert_drain_reset();
    rst_drain_n = 0;
    model.drain_reset(1);
    drained_since_reset = 0;
    note_drained();
  endtask

  task automatic release_drain_reset();
    rst_drain_n = 1;
    model.drain_reset(0);
  endtask

  settings_t shadow;

  task automatic start_up();
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    drive_idle();
    ahb_hwdata = '0;
    rst_pat_n = 1;
    rst_drain_n = 1;
    hresetn = 1;
    shadow = '0;

    // every reset asserted from the first nanosecond
    #(1ns);
    assert_pattern_reset();
    assert_drain_reset();
    hresetn = 0;
    repeat (2)
      @(posedge hclk);
    monitor_bus = 1;
    repeat (2)
      @(posedge clk_drain);
    monitor_drain = 1;

    repeat (3)
      @(negedge clk_drain);
    release_drain_reset();
    repeat (4)
      @(negedge clk_pat);
    release_pattern_reset();
    @(posedge hclk);
    #(1ns);
    hresetn = 1;

    wait_channel_idle();
    expect_register(ID, ID_VALUE, '1, "ID");
  endtask

  task automatic clear_status_flags();
    write_ok(STATUS, 32'h0003_0000);
    expect_register(STATUS, '0, 32'h0003_0000, "STATUS flags after W1C");
  endtask

  task automatic wait_channel_idle();
    logic [31:0] status;
    wait_not_busy(COMMAND_LIMIT, status);
  endtask

  // commands
  function automatic bit model_command(input int code);
    case (code)
      ARM: return model.command_arm();
      DISARM: return model.command_disarm();
      APPLY: return model.command_apply(shadow);
      CLEAR_STICKY: return model.command_clear_sticky();
      default: return model.command_sweep(code);
    endcase
  endfunction

  function automatic bit is_sweep(input int code);
    return code == DUMP || code == CLEAR || code == DUMP_CLEAR;
  endfunction

  int send_command_requests = 0;
  int send_command_served = 0;
  int send_command_code;
  bit send_command_error;

  task automatic send_command(input int code, output bit error);
    send_command_code = code;
    send_command_requests++;
    wait (send_command_served == send_command_requests);
    error = send_command_error;
  endtask

  always begin
    wait (send_command_requests != send_command_served);
    send_command_body(send_command_code, send_command_error);
    send_command_served++;
  end

  // W1C of the sticky flags, the command and a STATUS read after each write
  task automatic send_command_body(input int code, output bit error);
    logic [31:0] status;
    wait_not_busy(COMMAND_LIMIT, status);
    bus_queue.delete();
    bus_queue.push_back(write_of(STATUS, 32'h0003_0000));
    bus_queue.push_back(read_of(STATUS));
    bus_queue.push_back(write_of(command_register(code), $urandom()));
    bus_queue.push_back(read_of(STATUS));
    bus_call(1);
    if (bus_error[0])
      fail("W1C write to STATUS got ERROR");
    if (bus_data[1][REFUSED_BIT] || bus_data[1][ABORTED_BIT])
      fail($sformatf("STATUS 0x%08h right after the W1C write still shows REFUSED or ABORTED", bus_data[1]));
    error = bus_error[2];
    if (!error && (!bus_data[3][BUSY_BIT] || bus_data[3][3:1] != 3'(code)))
      fail($sformatf("STATUS 0x%08h in the transfer after command %0d shows it neither busy nor named", bus_data[3],
                     code));
  endtask

  int command_requests = 0;
  int command_served = 0;
  int command_code;

  task automatic command(input int code);
    command_code = code;
    command_requests++;
    wait (command_served == command_requests);
  endtask

  always begin
    wait (command_requests != command_served);
    command_body(command_code);
    command_served++;
  end

  // a command that must be taken; REFUSED must match the model's decision
  task automatic command_body(input int code);
    bit error;
    bit refused;
    realtime written;
    logic [31:0] status;
    // the model starts a sweep before the write, so that it expects the first dump record in time
    if (is_sweep(code))
      refused = model_command(code);
    send_command(code, error);
    written = $realtime;
    if (error) begin
      fail($sformatf("command %0d got ERROR", code));
      return;
    end
    busy_seen = written;
    wait_not_busy(is_sweep(code) ? SWEEP_LIMIT : COMMAND_LIMIT, status);
    // The sequence returns three cycles after the command's address phase, with the STATUS read that
    // follows it, and every STATUS read registers its data one cycle before it returns. The last busy
    // sample therefore lies 40 ns closer to the write than the return times say.
    if (!is_sweep(code) && busy_seen - written + 40ns > busy_longest)
      busy_longest = busy_seen - written + 40ns;
    if (!is_sweep(code) && busy_seen - written + 40ns > COMMAND_TIME)
      fail($sformatf("command %0d still busy %0.0f ns after its write", code, (busy_seen - written + 40ns) / 1ns));
    if (!is_sweep(code))
      refused = model_command(code);
    if (status[REFUSED_BIT] != refused)
      fail($sformatf("command %0d: STATUS.REFUSED is %0d, expected %0d", code, status[REFUSED_BIT], refused));
    if (status[ABORTED_BIT])
      fail($sformatf("command %0d: STATUS.ABORTED set without a reset", code));
    // the status copies already show the command's effect when BUSY clears
    if (status[ARMED_BIT] != model.armed || status[CONFIGURED_BIT] != model.configured || status[SWEEPING_BIT])
      fail($sformatf("command %0d: STATUS 0x%08h as BUSY clears, expected ARMED %0d CONFIGURED %0d", code, status,
                     model.armed, model.configured));
    if (code == APPLY && !refused) begin
      delay_now = int'(shadow.delay);
      check_applied();
    end
  endtask

  function automatic logic [31:0] cell_value(input settings_t settings);
    return {13'b0, settings.row_bits, 4'b0, settings.column_shift, 3'b0, settings.row_shift};
  endfunction

  int write_settings_requests = 0;
  int write_settings_served = 0;
  settings_t write_settings_settings;

  task automatic write_settings(input settings_t settings);
    write_settings_settings = settings;
    write_settings_requests++;
    wait (write_settings_served == write_settings_requests);
  endtask

  always begin
    wait (write_settings_requests != write_settings_served);
    write_settings_body(write_settings_settings);
    write_settings_served++;
  end

  task automatic write_settings_body(input settings_t settings);
    for (int s = 0; s < 4; s++)
      write_ok(PIN_MASK + 12'(4 * s), {16'b0, settings.pin_mask[s]});
    write_ok(DELAY, {26'b0, settings.delay});
    write_ok(CELL, cell_value(settings));
    shadow = settings;
  endtask

  task automatic apply_settings(input settings_t settings);
    write_settings(settings);
    command(APPLY);
  endtask

  function automatic settings_t random_settings(input bit with_masks);
    settings_t settings;
    for (int s = 0; s < 4; s++)
      settings.pin_mask[s] = with_masks ? 16'($urandom() & $urandom()) : '0;
    settings.delay = 6'($urandom_range(32));
    settings.row_shift = 5'($urandom_range(17));
    settings.column_shift = 4'($urandom_range(10));
    settings.row_bits = 3'($urandom_range(7));
    return settings;
  endfunction

  function automatic settings_t plain_settings(input int delay);
    settings_t settings;
    settings = '0;
    settings.delay = 6'(delay);
    settings.row_shift = 5'd3;
    settings.column_shift = 4'd2;
    settings.row_bits = 3'd3;
    return settings;
  endfunction

  int check_applied_requests = 0;
  int check_applied_served = 0;

  task automatic check_applied();
    check_applied_requests++;
    wait (check_applied_served == check_applied_requests);
  endtask

  always begin
    wait (check_applied_requests != check_applied_served);
    check_applied_body();
    check_applied_served++;
  end

  task automatic check_applied_body();
    for (int s = 0; s < 4; s++)
      expect_register(APPLIED_PIN_MASK + 12'(4 * s), {16'b0, model.applied.pin_mask[s]}, 32'h0000_FFFF,
                      $sformatf("APPLIED_PIN_MASK%0d", s));
    expect_register(APPLIED_DELAY, {26'b0, model.applied.delay}, 32'h0000_003F, "APPLIED_DELAY");
    expect_register(APPLIED_CELL, cell_value(model.applied), 32'h0007_0F1F, "APPLIED_CELL");
  endtask

  int wait_quiet_requests = 0;
  int wait_quiet_served = 0;
  realtime wait_quiet_limit;

  task automatic wait_quiet(input realtime limit);
    wait_quiet_limit = limit;
    wait_quiet_requests++;
    wait (wait_quiet_served == wait_quiet_requests);
  endtask

  always begin
    wait (wait_quiet_requests != wait_quiet_served);
    wait_quiet_body(wait_quiet_limit);
    wait_quiet_served++;
  end

  // records and registers once the record path is empty
  task automatic wait_quiet_body(input realtime limit);
    realtime started;
    started = $realtime;
    forever begin
      if (model.record_path_idle() && !model.sweeping() && model.expected_count() == 0)
        break;
      if ($realtime - started > limit) begin
        fail($sformatf("%0d records expected but not taken (FIFOs %0d, sweeping %0d)", model.expected_count(),
                       model.fifo_total(), model.sweeping()));
        break;
      end
      #(200ns);
    end
    #(STATUS_SETTLE);
  endtask

  int check_counters_requests = 0;
  int check_counters_served = 0;

  task automatic check_counters();
    check_counters_requests++;
    wait (check_counters_served == check_counters_requests);
  endtask

  always begin
    wait (check_counters_requests != check_counters_served);
    check_counters_body();
    check_counters_served++;
  end

  task automatic check_counters_body();
    logic [31:0] status;
    for (int s = 0; s < 4; s++) begin
      expect_register(STICKY_PINS + 12'(4 * s), {16'b0, model.sticky[s]}, 32'h0000_FFFF, $sformatf("STICKY_PINS%0d", s));
      expect_register(DROPS + 12'(4 * s), model.drops_register(s), '1, $sformatf("DROPS%0d", s));
    end
    expect_register(RECORDS_WRITTEN, model.records_written, '1, "RECORDS_WRITTEN");
    expect_register(RECORDS_DRAINED, 32'(drained_since_reset), '1, "RECORDS_DRAINED");
    read_status(status);
    if (status[BUSY_BIT] || status[SWEEPING_BIT] || status[ARMED_BIT] != model.armed
        || status[CONFIGURED_BIT] != model.configured)
      fail($sformatf("STATUS 0x%08h, expected ARMED %0d CONFIGURED %0d and neither BUSY nor SWEEPING", status,
                     model.armed, model.configured));
  endtask

  // every word of the 4 KB window, with the unit quiet
  function automatic void register_content(input logic [11:0] address, output logic [31:0] value,
                                           output logic [31:0] care);
    int s;
    s = int'(address[3:2]);
    value = '0;
    care = '1;
    if (address == ID)
      value = ID_VALUE;
    else if (address == STATUS) begin
      value[ARMED_BIT] = model.armed;
      value[CONFIGURED_BIT] = model.configured;
      care = 32'h0000_070F;
    end
    else if (address >= PIN_MASK && address < PIN_MASK + 12'h010) begin
      value = {16'b0, shadow.pin_mask[s]};
      care = 32'h0000_FFFF;
    end
    else if (address == DELAY) begin
      value = {26'b0, shadow.delay};
      care = 32'h0000_003F;
    end
    else if (address == CELL) begin
      value = cell_value(shadow);
      care = 32'h0007_0F1F;
    end
    else if (address >= APPLIED_PIN_MASK && address < APPLIED_PIN_MASK + 12'h010) begin
      value = {16'b0, model.applied.pin_mask[s]};
      care = 32'h0000_FFFF;
    end
    else if (address == APPLIED_DELAY) begin
      value = {26'b0, model.applied.delay};
      care = 32'h0000_003F;
    end
    else if (address == APPLIED_CELL) begin
      value = cell_value(model.applied);
      care = 32'h0007_0F1F;
    end
    else if (address >= STICKY_PINS && address < STICKY_PINS + 12'h010) begin
      value = {16'b0, model.sticky[s]};
      care = 32'h0000_FFFF;
    end
    else if (address >= DROPS && address < DROPS + 12'h010)
      value = model.drops_register(s);
    else if (address == RECORDS_WRITTEN)
      value = model.records_written;
    else if (address == RECORDS_DRAINED)
      value = 32'(drained_since_reset);
  endfunction

  int read_window_requests = 0;
  int read_window_served = 0;

  task automatic read_window();
    read_window_requests++;
    wait (read_window_served == read_window_requests);
  endtask

  always begin
    wait (read_window_requests != read_window_served);
    read_window_body();
    read_window_served++;
  end

  // Unlisted addresses and command registers must read zero. The record counters must not be zero,
  // so that a decode that aliases one of them shows.
  task automatic read_window_body();
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] care;
    int size;
    if (drained_since_reset == 0 || model.records_written == 0)
      fail("window read with RECORDS_WRITTEN or RECORDS_DRAINED at zero");
    bus_queue.delete();
    for (int index = 0; index < 1024; index++) begin
      size = $urandom_range(2);
      address = 12'(4 * index);
      if (size == 1)
        address[1] = 1'($urandom());
      if (size == 0)
        address[1:0] = 2'($urandom());
      bus_queue.push_back(read_of(address));
      bus_queue[index].size = 3'(size);
    end
    bus_call(1);
    for (int index = 0; index < 1024; index++) begin
      register_content(12'(4 * index), value, care);
      if (bus_error[index] || ((bus_data[index] ^ value) & care) != 0)
        fail($sformatf("window read of 0x%03h: response %0d, data 0x%08h, expected 0x%08h", bus_queue[index].address,
                       bus_error[index], bus_data[index] & care, value & care));
    end
    $display("window: 1024 words read, RECORDS_WRITTEN %0d, RECORDS_DRAINED %0d", model.records_written,
             drained_since_reset);
  endtask

  // RECORDS_DRAINED polled while the drain port runs
  task automatic watch_drained(input realtime span);
    realtime stop_at;
    logic [31:0] value;
    int reads;
    int zeros;
    stop_at = $realtime + span;
    reads = 0;
    zeros = 0;
    while ($realtime < stop_at) begin
      read_ok(RECORDS_DRAINED, value);
      reads++;
      if (value == 0)
        zeros++;
      if (!drained_recent(value, $realtime))
        fail($sformatf("RECORDS_DRAINED reads %0d, which the drain port did not hold in the last %0.0f ns (now %0d)",
                       value, STATUS_DELAY / 1ns, drained_since_reset));
    end
    $display("RECORDS_DRAINED read %0d times, %0d of them zero", reads, zeros);
    if (reads < 20)
      fail($sformatf("RECORDS_DRAINED read only %0d times", reads));
  endtask

  // RECORDS_DRAINED reads in the last bus sequence, which may read zero after hresetn until the first
  // refresh
  function automatic void check_drained_reads(input int first, input bit after_reset);
    bit refreshed;
    refreshed = !after_reset;
    for (int i = first; i < bus_data.size(); i++) begin
      if (bus_data[i] != 0)
        refreshed = 1;
      if (refreshed && !drained_recent(bus_data[i], bus_time[i]))
        fail($sformatf("RECORDS_DRAINED reads %0d in transfer %0d, which the drain port did not hold in the last %0.0f ns",
                       bus_data[i], i, STATUS_DELAY / 1ns));
    end
    if (!refreshed)
      fail("RECORDS_DRAINED was not refreshed after hresetn");
  endfunction

  task automatic arm_capture();
    command(ARM);
  endtask

  task automatic disarm_capture();
    command(DISARM);
  endtask

  task automatic sweep(input int code);
    command(code);
    wait_quiet(SWEEP_LIMIT);
  endtask

  // the bitmaps hold no defined value after power-up
  task automatic bring_up(input settings_t settings);
    start_up();
    sweep(CLEAR);
    apply_settings(settings);
    arm_capture();
  endtask

  task automatic finish_with_dump();
    if (model.armed)
      disarm_capture();
    wait_quiet(100us);
    sweep(DUMP);
    check_counters();
  endtask

  // records from one site, one every other cycle, with drain_ready low
  task automatic fill_buffer(input int site, input int records);
    logic [31:0] written;
    gen_site = site;
    gen_period = 2;
    run_traffic(GEN_SINGLE, 2 * records - 1);
    #(STATUS_SETTLE);
    read_ok(RECORDS_WRITTEN, written);
    if (written != model.records_written)
      fail($sformatf("%0d records written into the buffer with drain_ready low, expected %0d", written,
                     model.records_written));
    $display("buffer: %0d records written with drain_ready low, %0d held in the FIFOs", written, model.fifo_total());
  endtask

  // tests

  task automatic test_workload();
    settings_t settings;
    longint cycles;
    real figure;
    settings = plain_settings(5);
    settings.pin_mask[1] = 16'h0081;
    settings.pin_mask[2] = 16'h8000;
    bring_up(settings);
    drain_mode = DRAIN_HIGH;
    gen_sites = 4'hF;
    gen_valid_percent = 100;
    gen_rate = 0.55;
    gen_burst = 24.0;
    run_traffic(GEN_WORKLOAD, 4000);
    cycles = gen_last - gen_first + 1;
    figure = real'(gen_vectors) / (4.0 * real'(cycles));
    $display("workload: %0d vectors over %0d cycles, %0d with new bits, %0d records dropped", gen_vectors, cycles,
             gen_new_vectors, model.drops_seen);
    finish_with_dump();
    $display("FIGURE vectors_per_site_cycle %0.3f", figure);
  endtask

  task automatic test_random();
    settings_t settings;
    int rounds;
    start_up();
    sweep(CLEAR);
    rounds = 5;
    for (int round = 0; round < rounds; round++) begin
      settings = random_settings(1);
      apply_settings(settings);
      check_applied();
      arm_capture();
      drain_mode = DRAIN_RANDOM;
      drain_percent = 40 + $urandom_range(60);
      gen_sites = 1 + $urandom_range(14);
      gen_valid_percent = 30 + $urandom_range(70);
      gen_rate = 0.1 + 0.1 * $urandom_range(4);
      gen_burst = 8.0 + real'($urandom_range(24));
      gen_restart_permille = 5;
      run_traffic(GEN_RANDOM, 300 + $urandom_range(500));
      gen_restart_permille = 0;
      disarm_capture();
      drain_mode = DRAIN_HIGH;
      wait_quiet(100us);
      check_counters();
      if (round == 2)
        sweep(DUMP_CLEAR);
      if ($urandom_range(1) == 0)
        command(CLEAR_STICKY);
    end
    finish_with_dump();
  endtask

  task automatic test_delays();
    int delays [4] = '{0, 1, 31, 32};
    settings_t settings;
    start_up();
    sweep(CLEAR);
    foreach (delays[i]) begin
      settings = plain_settings(delays[i]);
      settings.row_shift = 5'd0;
      settings.column_shift = 4'd0;
      settings.row_bits = 3'($urandom_range(7));
      apply_settings(settings);
      check_applied();
      arm_capture();
      // every vector on a fresh address with a new bit, so each record shows its pairing
      gen_site = i;
      gen_period = 1;
      run_traffic(GEN_ALIGN, 120);
      disarm_capture();
      wait_quiet(50us);
    end
    finish_with_dump();
  endtask

  task automatic test_buffer_full();
    bring_up(plain_settings(2));
    drain_mode = DRAIN_LOW;
    fill_buffer(0, BUFFER_RECORDS + 6);
    if (model.in_buffer != model.capacity)
      fail("the buffer did not fill");

    // every site keeps setting new bits into full FIFOs
    gen_sites = 4'hF;
    gen_period = 1;
    run_traffic(GEN_BURST, 40);
    #(STATUS_SETTLE);
    for (int s = 0; s < 4; s++)
      expect_register(DROPS + 12'(4 * s), model.drops_register(s), '1, $sformatf("DROPS%0d with the buffer full", s));
    $display("buffer full: %0d records dropped, FIFO peak %0d", model.drops_seen, model.fifo_peak[0]);
    if (model.drops_full[0] == 0)
      fail("the full-buffer phase dropped nothing");

    disarm_capture();
    drain_mode = DRAIN_HIGH;
    wait_quiet(100us);
    finish_with_dump();
    read_window();
  endtask

  // The vector whose record a site drops first in a four-site burst from vector 0, with the round robin's
  // next search at site 0: site s holds n - (n + 1 - s) / 4 records when the record of vector n arrives.
  function automatic int burst_first_drop(input int site, input int depth);
    for (int n = 3; n < 8 * depth; n++)
      if (n - (n + 1 - site) / 4 >= depth)
        return n;
    return -1;
  endfunction

  // first dropped vector of each site: by the rule, by the model, and at the drain port
  function automatic void check_first_drops(input longint first);
    int  rule;
    int  predicted;
    int  seen;
    int  vector;
    int  next_vector;
    for (int s = 0; s < 4; s++) begin
      rule = burst_first_drop(s, model.RECORD_FIFO_DEPTH);
      predicted = model.site_first_drop_edge[s] < 0 ? -1 : int'(model.site_first_drop_edge[s] - first) - 7;
      seen = -1;
      next_vector = 0;
      foreach (model.offers[i]) begin
        if (model.offers[i].site != s)
          continue;
        vector = int'(model.offers[i].entered - first) - 7;
        if (vector != next_vector && next_vector <= rule)
          fail($sformatf("site %0d: vector %0d of the burst set no new bit", s, next_vector));
        next_vector = vector + 1;
        if (!taken_records.exists(model.offers[i].record)) begin
          seen = vector;
          break;
        end
      end
      if (predicted != rule || seen != rule)
        fail($sformatf("site %0d: first record dropped from vector %0d at the drain port, %0d by the model, %0d by the rule",
                       s, seen, predicted, rule));
      if (model.site_first_drop_edge[s] >= 0 && !model.site_first_drop_burst[s])
        fail($sformatf("site %0d: first drop counted as FULL", s));
      if (model.drops_full[s] != 0 || model.drops_burst[s] == 0)
        fail($sformatf("site %0d: %0d FULL and %0d BURST drops in the four-site burst", s, model.drops_full[s],
                       model.drops_burst[s]));
      $display("burst: site %0d drops first the record of vector %0d (cycle %0d), %0d BURST drops", s, seen, seen + 6,
               model.drops_burst[s]);
    end
  endfunction

  task automatic test_burst();
    longint first;
    longint drops;
    bring_up(plain_settings(3));
    drain_mode = DRAIN_HIGH;

    // one record from site 3 so that the round robin starts at a known place
    gen_site = 3;
    gen_period = 1;
    run_traffic(GEN_SINGLE, 1);
    wait_quiet(10us);

    if (model.last_granted != 3)
      fail($sformatf("site %0d granted last before the burst, expected site 3", model.last_granted));
    gen_sites = 4'hF;
    gen_period = 1;
    model.clear_drop_log();
    model.log_offers = 1;
    taken_records.delete();
    log_taken = 1;
    start_traffic(GEN_BURST, 90);
    first = gen_first;
    finish_traffic();
    wait_quiet(50us);
    model.log_offers = 0;
    log_taken = 0;
    check_counters();
    check_first_drops(first);
    $display("burst: %0d records dropped", model.drops_seen);

    // three sites at one record per cycle together drop nothing
    drops = model.drops_seen;
    gen_sites = 4'h7;
    gen_period = 3;
    run_traffic(GEN_BURST, 150);
    wait_quiet(50us);
    check_counters();
    if (model.drops_seen != drops)
      fail($sformatf("three sites at one record per cycle dropped %0d records", model.drops_seen - drops));

    // one site alone is granted in every cycle
    gen_site = 2;
    gen_period = 1;
    run_traffic(GEN_SINGLE, 100);
    wait_quiet(50us);
    check_counters();
    if (model.drops_seen != drops)
      fail($sformatf("one site at one record per cycle dropped %0d records", model.drops_seen - drops));

    // a second four-site burst, from wherever the round robin stopped
    gen_sites = 4'hF;
    gen_period = 1;
    run_traffic(GEN_BURST, 40);
    wait_quiet(50us);
    check_counters();
    finish_with_dump();
  endtask

  // fail records in every pipeline stage when disarm acts, and the dump written as soon as disarm is idle
  task automatic disarm_then_dump(input int site);
    int held_at_write;
    int merged;
    bit error;
    logic [31:0] status;
    window_bits.delete();
    defer_stream = 1;
    gen_site = site;
    start_traffic(GEN_WINDOW, 1000000);
    wait (model.edge_count > gen_first + 12);

    clear_status_flags();
    held_at_write = model.held_records();
    bus_queue.delete();
    bus_queue.push_back(write_of(command_register(DISARM), '0));
    bus_queue.push_back(read_of(STATUS));
    bus_queue.push_back(write_of(command_register(DUMP), '0));
    bus_queue.push_back(read_of(STATUS));
    bus_call(1);
    if (bus_error[0])
      fail("disarm got ERROR");
    if (!bus_data[1][BUSY_BIT] || bus_data[1][3:1] != 3'(DISARM))
      fail($sformatf("STATUS 0x%08h after disarm", bus_data[1]));
    if (!bus_error[2])
      fail("dump written while disarm is busy was not refused with ERROR");
    if (!bus_data[3][BUSY_BIT] || bus_data[3][3:1] != 3'(DISARM))
      fail($sformatf("STATUS 0x%08h after the refused dump write", bus_data[3]));
    wait_not_busy(COMMAND_LIMIT, status);
    if (status[REFUSED_BIT])
      fail("disarm refused");
    send_command(DUMP, error);
    if (error)
      fail("dump written once disarm was idle got ERROR");
    repeat (10)
      @(posedge clk_pat);
    gen_last = model.edge_count;
    finish_traffic();
    wait_not_busy(SWEEP_LIMIT, status);
    #(1us);
    while ($realtime - last_take < 2us)
      #(200ns);

    // the fail records of the window tell how many vectors were merged
    merged = 0;
    foreach (deferred[i])
      if (deferred[i][7:0] != 0)
        merged++;
    if (merged < held_at_write)
      fail($sformatf("only %0d window records, but %0d vectors were sampled before the disarm write", merged,
                     held_at_write));
    if (merged >= model.held_records())
      fail($sformatf("all %0d window vectors were merged after disarm", merged));
    $display("disarm cut the window after %0d of %0d vectors (%0d sampled before the write), %0d records in all",
             merged, model.held_records(), held_at_write, deferred.size());
    void'(model.command_disarm());
    model.release_held(merged);
    void'(model.command_sweep(DUMP));
    model.sweep_at_once();
    defer_stream = 0;
    while (deferred.size() > 0)
      check_record(deferred.pop_front());
    window_bits.delete();
  endtask

  task automatic test_sweep();
    settings_t settings;
    settings = plain_settings(4);
    bring_up(settings);
    drain_mode = DRAIN_HIGH;
    gen_sites = 4'hF;
    gen_valid_percent = 100;
    gen_rate = 0.5;
    gen_burst = 16.0;
    run_traffic(GEN_WORKLOAD, 300);
    wait_quiet(20us);
    disarm_then_dump(1);
    wait_quiet(20us);
    $display("sweep: %0d dump and %0d fail records so far", dumps_taken, fails_taken);

    sweep(CLEAR);
    arm_capture();
    run_traffic(GEN_WORKLOAD, 300);
    disarm_capture();
    sweep(DUMP_CLEAR);
    sweep(DUMP);
    check_counters();
  endtask

  task automatic test_reset_pat();
    settings_t settings;
    bit error;
    logic [31:0] status;
    int old_before;
    int loose_before;
    settings = plain_settings(17);
    bring_up(settings);

    // mid-traffic, with drain_ready low and a record offered
    drain_mode = DRAIN_HIGH;
    gen_sites = 4'hF;
    gen_rate = 0.5;
    start_traffic(GEN_WORKLOAD, 2000);
    repeat (300)
      @(posedge clk_pat);
    drain_mode = DRAIN_LOW;
    repeat (100)
      @(posedge clk_pat);
    if (!drain_valid)
      fail("no record offered before the pattern reset");
    @(negedge clk_pat);
    #(2ns);
    old_before = model.old_taken;
    // vectors keep coming through the reset and after it, all ignored
    assert_pattern_reset();
    repeat (20)
      @(posedge clk_pat);
    @(negedge clk_pat);
    #(1ns);
    release_pattern_reset();
    force_vector();
    repeat (20)
      @(posedge clk_pat);
    gen_mode = GEN_IDLE;
    repeat (30)
      @(posedge clk_pat);
    drain_mode = DRAIN_HIGH;
    #(2us);
    if (model.old_taken - old_before != 1)
      fail($sformatf("%0d records from before the pattern reset left the port, expected the one offered",
                     model.old_taken - old_before));
    check_reset_state(17);

    // arm before any apply is refused
    command(ARM);

    // during a dump-and-clear, a command in flight
    void'(model.command_sweep(DUMP_CLEAR));
    send_command(DUMP_CLEAR, error);
    if (error)
      fail("dump-and-clear got ERROR");
    #(10us);
    @(negedge clk_pat);
    assert_pattern_reset();
    repeat (10)
      @(posedge clk_pat);
    @(negedge clk_pat);
    old_before = model.old_taken;
    release_pattern_reset();
    wait_not_busy(COMMAND_LIMIT, status);
    if (!status[ABORTED_BIT])
      fail($sformatf("dump-and-clear cut by a pattern reset did not set ABORTED (STATUS 0x%08h)", status));
    if (status[REFUSED_BIT])
      fail("dump-and-clear cut by a pattern reset set REFUSED");
    // pg_start stays low from here until the records after the next reset have been checked
    hold_start = 1;
    #(2us);
    if (model.old_taken - old_before > 1)
      fail($sformatf("%0d records from before the pattern reset left the port after its release",
                     model.old_taken - old_before));

    // an apply whose request meets the reset
    // The reset follows the command write with no STATUS read in between, which would give the
    // pattern side two more hclk cycles to act.
    write_settings(settings);
    clear_status_flags();
    write_register(command_register(APPLY), '0, error);
    if (error)
      fail("apply got ERROR");
    assert_pattern_reset();
    repeat (6)
      @(posedge clk_pat);
    @(negedge clk_pat);
    release_pattern_reset();
    wait_not_busy(COMMAND_LIMIT, status);
    if (!status[ABORTED_BIT] || status[REFUSED_BIT])
      fail($sformatf("apply cut by a pattern reset: STATUS 0x%08h, expected ABORTED alone", status));
    check_reset_state(17);

    // with no pg_start since the reset, records count from the reset
    sweep(CLEAR);
    apply_settings(plain_settings(0));
    arm_capture();
    loose_before = model.loose_taken;
    gen_site = 1;
    gen_period = 1;
    run_traffic(GEN_ALIGN, 100);
    disarm_capture();
    wait_quiet(20us);
    $display("reset_pat: %0d records counted from the reset", model.loose_taken - loose_before);
    if (model.loose_taken - loose_before < 50)
      fail($sformatf("only %0d records before the first pg_start after the reset", model.loose_taken - loose_before));
    hold_start = 0;

    // apply and arm again, with the address pairing checked
    apply_settings(settings);
    check_applied();
    arm_capture();
    gen_site = 2;
    gen_period = 1;
    run_traffic(GEN_ALIGN, 150);
    run_traffic(GEN_WORKLOAD, 400);
    finish_with_dump();
  endtask

  // every pin of every site failing at the next sample edge; the driver takes over at the falling edge after it
  task automatic force_vector();
    cmp_valid = 4'hF;
    cmp_data = '1;
    @(posedge clk_pat);
  endtask

  int check_reset_state_requests = 0;
  int check_reset_state_served = 0;
  int check_reset_state_shadow_delay;

  task automatic check_reset_state(input int shadow_delay);
    check_reset_state_shadow_delay = shadow_delay;
    check_reset_state_requests++;
    wait (check_reset_state_served == check_reset_state_requests);
  endtask

  always begin
    wait (check_reset_state_requests != check_reset_state_served);
    check_reset_state_body(check_reset_state_shadow_delay);
    check_reset_state_served++;
  end

  task automatic check_reset_state_body(input int shadow_delay);
    logic [31:0] status;
    #(STATUS_SETTLE);
    read_status(status);
    if (status[ARMED_BIT] || status[CONFIGURED_BIT] || status[SWEEPING_BIT])
      fail($sformatf("STATUS 0x%08h after a pattern reset", status));
    check_applied();
    expect_register(DELAY, shadow_delay, 32'h3F, "DELAY shadow after a pattern reset");
    for (int s = 0; s < 4; s++) begin
      expect_register(STICKY_PINS + 12'(4 * s), '0, 32'hFFFF, "STICKY_PINS after a pattern reset");
      expect_register(DROPS + 12'(4 * s), '0, '1, "DROPS after a pattern reset");
    end
    expect_register(RECORDS_WRITTEN, '0, '1, "RECORDS_WRITTEN after a pattern reset");
  endtask

  task automatic test_reset_drain();
    settings_t settings;
    bit error;
    logic [31:0] status;
    settings = plain_settings(6);
    bring_up(settings);

    // mid-traffic
    drain_mode = DRAIN_HIGH;
    gen_sites = 4'hF;
    gen_rate = 0.3;
    gen_burst = 8.0;
    start_traffic(GEN_WORKLOAD, 1500);
    repeat (400)
      @(posedge clk_pat);
    fork
      watch_drained(4us);
      begin
        #(1us);
        @(negedge clk_drain);
        #(3ns);
        assert_drain_reset();
        repeat (6)
          @(negedge clk_drain);
        release_drain_reset();
      end
    join
    finish_traffic();
    disarm_capture();
    #(2us);
    while ($realtime - last_take < 2us)
      #(200ns);
    model.discard_gap();
    wait_quiet(50us);
    model.exact_order();
    $display("drain reset mid-traffic: %0d records discarded", model.gap_discarded);
    if (model.gap_discarded == 0)
      fail("drain reset mid-traffic found no record in the buffer");
    check_counters();

    // during a dump-and-clear that holds the buffer full
    drain_mode = DRAIN_LOW;
    void'(model.command_sweep(DUMP_CLEAR));
    send_command(DUMP_CLEAR, error);
    if (error)
      fail("dump-and-clear got ERROR");
    #(8us);
    @(negedge clk_drain);
    assert_drain_reset();
    repeat (5)
      @(negedge clk_drain);
    drain_mode = DRAIN_HIGH;
    release_drain_reset();
    wait_not_busy(COMMAND_LIMIT, status);
    if (!status[ABORTED_BIT] || status[REFUSED_BIT])
      fail($sformatf("dump-and-clear cut by a drain reset: STATUS 0x%08h, expected ABORTED", status));
    #(2us);
    model.discard_gap();
    if (drained_since_reset != 0)
      fail($sformatf("%0d records left the port after the drain reset discarded the buffer", drained_since_reset));
    $display("drain reset: %0d records discarded", model.gap_discarded);

    // the words whose dumps were discarded read as cleared or intact, cleared ones first
    sweep(DUMP);
    check_counters();
  endtask

  task automatic test_reset_ahb();
    settings_t first;
    settings_t second;
    settings_t seen;
    logic [31:0] status;
    logic [31:0] value;
    bit error;
    first = plain_settings(7);
    first.pin_mask[3] = 16'h00F0;
    bring_up(first);

    // mid-traffic: the pattern domain keeps capturing
    drain_mode = DRAIN_HIGH;
    gen_sites = 4'hF;
    gen_rate = 0.4;
    start_traffic(GEN_WORKLOAD, 2500);
    repeat (200)
      @(posedge clk_pat);
    @(posedge hclk);
    #(7ns);
    hresetn = 0;
    shadow = '0;
    repeat (4)
      @(posedge hclk);
    #(1ns);

    // a write whose address phase meets the last reset edge is not taken; the one after is
    bus_queue.delete();
    bus_queue.push_back(write_of(PIN_MASK + 12'd4, 32'h0000_5A5A));
    bus_queue.push_back(write_of(PIN_MASK, 32'h0000_A5A5));
    bus_queue.push_back(write_of(command_register(CLEAR_STICKY), '0));
    bus_queue.push_back(read_of(PIN_MASK));
    bus_queue.push_back(read_of(PIN_MASK + 12'd4));
    bus_queue.push_back(read_of(DELAY));
    for (int i = 0; i < 24; i++)
      bus_queue.push_back(read_of(RECORDS_DRAINED));
    fork
      begin
        @(posedge hclk);
        #(1ns);
        hresetn = 1;
      end
      bus_run();
    join
    if (bus_error[1] || bus_data[3][15:0] != 16'hA5A5)
      fail($sformatf("write in the first cycle after hresetn: PIN_MASK0 reads 0x%08h", bus_data[3]));
    if (bus_data[4][15:0] != 0)
      fail($sformatf("write presented during hresetn was taken: PIN_MASK1 reads 0x%08h", bus_data[4]));
    if (!bus_error[2])
      fail("command written in the second cycle after hresetn was not refused with ERROR");
    if (bus_data[5][5:0] != 0)
      fail($sformatf("DELAY shadow reads 0x%08h after hresetn", bus_data[5]));
    check_drained_reads(6, 1);
    shadow.pin_mask[0] = 16'hA5A5;
    wait_channel_idle();
    #(STATUS_SETTLE);
    read_status(status);
    if (!status[ARMED_BIT] || !status[CONFIGURED_BIT])
      fail($sformatf("STATUS 0x%08h after hresetn, the pattern domain should still be armed", status));
    check_applied();
    finish_traffic();
    disarm_capture();
    wait_quiet(50us);
    check_counters();

    // during an apply: the applied set is the old one or the new one, never a mix
    second = plain_settings(11);
    second.pin_mask[0] = 16'h0300;
    second.row_bits = 3'd5;
    write_settings(second);
    send_command(APPLY, error);
    if (error)
      fail("apply got ERROR");
    #(3ns);
    hresetn = 0;
    repeat (3)
      @(posedge hclk);
    #(1ns);
    bus_queue.delete();
    bus_queue.push_back(read_of(STATUS));
    fork
      begin
        @(posedge hclk);
        #(1ns);
        hresetn = 1;
      end
      begin
        @(posedge hclk);
        #(1ns);
        bus_run();
      end
    join
    if (!bus_data[0][BUSY_BIT])
      fail($sformatf("STATUS 0x%08h in the first cycle after hresetn shows the command channel idle", bus_data[0]));
    shadow = '0;
    wait_channel_idle();
    #(STATUS_SETTLE);
    read_ok(APPLIED_DELAY, value);
    seen = value[5:0] == second.delay ? second : first;
    read_status(status);
    if (status[REFUSED_BIT] || status[ABORTED_BIT])
      fail($sformatf("STATUS 0x%08h after hresetn", status));
    if (value[5:0] == second.delay)
      void'(model.command_apply(second));
    $display("apply met by hresetn: the pattern domain uses the %s set", value[5:0] == second.delay ? "new" : "old");
    check_applied();
    delay_now = int'(model.applied.delay);
    arm_capture();
    run_traffic(GEN_WORKLOAD, 500);
    finish_with_dump();
  endtask

  task automatic test_commands();
    settings_t settings;
    logic [31:0] status;
    bit error;
    start_up();
    drain_mode = DRAIN_HIGH;

    // arm before any apply
    command(ARM);

    // clear, then arm in the next transfer and again during the sweep
    clear_status_flags();
    bus_queue.delete();
    bus_queue.push_back(write_of(command_register(CLEAR), '0));
    bus_queue.push_back(read_of(STATUS));
    bus_queue.push_back(write_of(command_register(ARM), '0));
    bus_queue.push_back(read_of(STATUS));
    void'(model.command_sweep(CLEAR));
    bus_call(1);
    if (bus_error[0] || !bus_data[1][BUSY_BIT] || bus_data[1][3:1] != 3'(CLEAR))
      fail($sformatf("clear: response %0d, STATUS 0x%08h", bus_error[0], bus_data[1]));
    if (!bus_error[2])
      fail("arm written in the transfer after a sweep was not refused with ERROR");
    if (!bus_data[3][BUSY_BIT] || bus_data[3][3:1] != 3'(CLEAR))
      fail($sformatf("STATUS 0x%08h after the refused arm", bus_data[3]));
    #(5us);
    read_status(status);
    if (!status[BUSY_BIT] || !status[SWEEPING_BIT])
      fail($sformatf("STATUS 0x%08h during a clear sweep", status));
    write_register(command_register(ARM), '0, error);
    if (!error)
      fail("arm during a sweep was not refused with ERROR");
    wait_not_busy(SWEEP_LIMIT, status);
    if (status[REFUSED_BIT] || status[ARMED_BIT])
      fail($sformatf("STATUS 0x%08h after the clear", status));

    settings = plain_settings(9);
    apply_settings(settings);
    arm_capture();
    #(STATUS_SETTLE);

    // apply while armed is refused on the bus
    write_register(command_register(APPLY), '0, error);
    if (!error)
      fail("apply while armed was not refused with ERROR");
    // a sweep while armed is refused by the pattern domain
    command(DUMP);

    // traffic, then disarm and sweep back to back
    gen_sites = 4'hF;
    gen_rate = 0.5;
    run_traffic(GEN_WORKLOAD, 300);
    wait_quiet(20us);
    clear_status_flags();
    bus_queue.delete();
    bus_queue.push_back(write_of(command_register(DISARM), '0));
    bus_queue.push_back(read_of(STATUS));
    bus_queue.push_back(write_of(command_register(DUMP), '0));
    bus_queue.push_back(read_of(STATUS));
    bus_call(1);
    if (bus_error[0] || !bus_data[1][BUSY_BIT] || bus_data[1][3:1] != 3'(DISARM))
      fail($sformatf("disarm: response %0d, STATUS 0x%08h", bus_error[0], bus_data[1]));
    if (!bus_error[2])
      fail("dump written in the transfer after disarm was not refused with ERROR");
    wait_not_busy(COMMAND_LIMIT, status);
    void'(model.command_disarm());
    if (status[REFUSED_BIT])
      fail("disarm refused");

    // dump, then arm back to back
    clear_status_flags();
    bus_queue.delete();
    bus_queue.push_back(write_of(command_register(DUMP), '0));
    bus_queue.push_back(read_of(STATUS));
    bus_queue.push_back(write_of(command_register(ARM), '0));
    bus_queue.push_back(read_of(STATUS));
    void'(model.command_sweep(DUMP));
    bus_call(1);
    if (bus_error[0] || !bus_data[1][BUSY_BIT] || bus_data[1][3:1] != 3'(DUMP))
      fail($sformatf("dump: response %0d, STATUS 0x%08h", bus_error[0], bus_data[1]));
    if (!bus_error[2])
      fail("arm written in the transfer after a dump was not refused with ERROR");
    wait_not_busy(SWEEP_LIMIT, status);
    wait_quiet(20us);
    if (status[REFUSED_BIT])
      fail("dump refused");

    // clear sticky, disarm and arm, each written as soon as the last one is idle
    arm_capture();
    run_traffic(GEN_WORKLOAD, 200);
    wait_quiet(20us);
    command_chain();

    // IDLE and BUSY transfers to a command register do nothing
    bus_queue.delete();
    bus_queue.push_back(write_of(command_register(DISARM), '0));
    bus_queue[0].trans = HTRANS_IDLE;
    bus_queue.push_back(write_of(command_register(DISARM), '0));
    bus_queue[1].trans = HTRANS_BUSY;
    bus_queue.push_back(read_of(STATUS));
    bus_call(1);
    if (bus_error[0] || bus_error[1] || bus_data[2][BUSY_BIT])
      fail($sformatf("IDLE or BUSY transfer to CMD_DISARM acted (STATUS 0x%08h)", bus_data[2]));
    for (int code = ARM; code <= CLEAR_STICKY; code++)
      expect_register(command_register(code), '0, '1, "command register");

    // W1C: a zero keeps REFUSED, a one clears it
    command(DUMP);
    bus_queue.delete();
    bus_queue.push_back(write_of(STATUS, 32'hFFFE_FFFF));
    bus_queue.push_back(read_of(STATUS));
    bus_queue.push_back(write_of(STATUS, 32'h0001_0000));
    bus_queue.push_back(read_of(STATUS));
    bus_call(1);
    if (!bus_data[1][REFUSED_BIT] || bus_data[3][REFUSED_BIT])
      fail($sformatf("W1C of REFUSED: STATUS 0x%08h after writing 0, 0x%08h after writing 1", bus_data[1], bus_data[3]));
    finish_with_dump();
  endtask

  // clear sticky, disarm and arm written back to back, then each retried once the last is idle
  task automatic command_chain();
    int codes [3] = '{CLEAR_STICKY, DISARM, ARM};
    logic [31:0] status;
    for (int first = 0; first < 3; first++) begin
      clear_status_flags();
      bus_queue.delete();
      for (int i = first; i < 3; i++) begin
        bus_queue.push_back(write_of(command_register(codes[i]), '0));
        bus_queue.push_back(read_of(STATUS));
      end
      bus_call(1);
      if (bus_error[0])
        fail($sformatf("command %0d got ERROR with the channel idle", codes[first]));
      for (int i = first; i < 3; i++) begin
        if (i > first && !bus_error[2 * (i - first)])
          fail($sformatf("command %0d written while command %0d is busy was not refused with ERROR", codes[i],
                         codes[first]));
        if (!bus_data[2 * (i - first) + 1][BUSY_BIT] || bus_data[2 * (i - first) + 1][3:1] != 3'(codes[first]))
          fail($sformatf("STATUS 0x%08h after command %0d, expected %0d busy", bus_data[2 * (i - first) + 1], codes[i],
                         codes[first]));
      end
      wait_not_busy(COMMAND_LIMIT, status);
      if (status[REFUSED_BIT])
        fail($sformatf("command %0d refused", codes[first]));
      void'(model_command(codes[first]));
    end
    #(STATUS_SETTLE);
    check_counters();
  endtask

  // reads checked after a bus sequence, each with its value and its one wait state
  typedef struct {
    int          index;
    logic [31:0] value;
    logic [31:0] care;
  } readback_t;

  readback_t readback [$];

  function automatic void queue_read(input logic [11:0] address, input logic [31:0] value, input logic [31:0] care);
    bus_queue.push_back(read_of(address));
    readback.push_back('{bus_queue.size() - 1, value, care});
  endfunction

  function automatic void write_then_read(input logic [11:0] address, input logic [31:0] data, input logic [31:0] value,
                                          input logic [31:0] care);
    bus_queue.push_back(write_of(address, data));
    queue_read(address, value, care);
  endfunction

  function automatic void check_readback();
    int index;
    foreach (readback[i]) begin
      index = readback[i].index;
      if (bus_error[index] || ((bus_data[index] ^ readback[i].value) & readback[i].care) != 0)
        fail($sformatf("read of 0x%03h in transfer %0d: response %0d, data 0x%08h, expected 0x%08h",
                       bus_queue[index].address, index, bus_error[index], bus_data[index] & readback[i].care,
                       readback[i].value & readback[i].care));
      if (bus_waits[index] != 1)
        fail($sformatf("read of 0x%03h in transfer %0d took %0d wait states, expected 1", bus_queue[index].address,
                       index, bus_waits[index]));
    end
  endfunction

  task automatic test_config();
    settings_t settings;
    settings_t during;
    logic [31:0] status;
    logic [31:0] value;
    bit error;
    start_up();
    drain_mode = DRAIN_HIGH;

    // reset values
    for (int s = 0; s < 4; s++)
      expect_register(PIN_MASK + 12'(4 * s), '0, 32'hFFFF, "PIN_MASK reset value");
    expect_register(DELAY, '0, 32'h3F, "DELAY reset value");
    expect_register(CELL, '0, 32'h0007_0F1F, "CELL reset value");
    check_applied();

    // clamping
    write_ok(DELAY, 32'd63);
    expect_register(DELAY, 32'd32, 32'h3F, "DELAY written 63");
    write_ok(DELAY, 32'd33);
    expect_register(DELAY, 32'd32, 32'h3F, "DELAY written 33");
    write_ok(DELAY, 32'd32);
    expect_register(DELAY, 32'd32, 32'h3F, "DELAY written 32");
    write_ok(CELL, 32'h0007_0F1F);
    expect_register(CELL, 32'h0007_0A11, 32'h0007_0F1F, "CELL written with every field at its top");
    write_ok(CELL, 32'h0005_0B12);
    expect_register(CELL, 32'h0005_0A11, 32'h0007_0F1F, "CELL written 18 and 11");
    write_ok(CELL, 32'h0002_0A11);
    expect_register(CELL, 32'h0002_0A11, 32'h0007_0F1F, "CELL written 17 and 10");

    // reads right after writes, to the same register and to another one, every field bit as 1 and 0,
    // and a write right after a read, which the read must not see
    bus_queue.delete();
    readback.delete();
    write_then_read(DELAY, 32'd21, 32'd21, 32'h3F);
    queue_read(DELAY, 32'd21, 32'h3F);
    write_then_read(DELAY, 32'd10, 32'd10, 32'h3F);
    write_then_read(DELAY, 32'd40, 32'd32, 32'h3F);
    write_then_read(CELL, 32'h0005_0A05, 32'h0005_0A05, 32'h0007_0F1F);
    write_then_read(CELL, 32'h0002_0511, 32'h0002_0511, 32'h0007_0F1F);
    write_then_read(CELL, 32'h0005_0A0A, 32'h0005_0A0A, 32'h0007_0F1F);
    for (int s = 0; s < 4; s++) begin
      write_then_read(PIN_MASK + 12'(4 * s), 32'h0000_A5C3 ^ 32'(s), 32'h0000_A5C3 ^ 32'(s), 32'hFFFF);
      write_then_read(PIN_MASK + 12'(4 * s), 32'h0000_5A3C ^ 32'(s), 32'h0000_5A3C ^ 32'(s), 32'hFFFF);
    end
    bus_queue.push_back(write_of(PIN_MASK, 32'h0000_0F0F));
    queue_read(DELAY, 32'd32, 32'h3F);
    queue_read(PIN_MASK, 32'h0000_0F0F, 32'hFFFF);
    bus_call(1);
    check_readback();

    // size and low address bits are ignored
    bus_queue.delete();
    bus_queue.push_back(write_of(DELAY | 12'h3, 32'd21));
    bus_queue[0].size = 3'd0;
    bus_queue.push_back(read_of(DELAY | 12'h1));
    bus_queue[1].size = 3'd0;
    bus_call(1);
    if (bus_error[0] || bus_error[1] || bus_data[1][5:0] != 6'd21)
      fail($sformatf("byte access to DELAY+3 reads 0x%08h", bus_data[1]));

    // transfers that must have no effect
    bus_queue.delete();
    bus_queue.push_back(write_of(DELAY, 32'd5));
    bus_queue[0].trans = HTRANS_IDLE;
    bus_queue.push_back(write_of(DELAY, 32'd6));
    bus_queue[1].trans = HTRANS_BUSY;
    bus_queue.push_back(write_of(DELAY, 32'd7));
    bus_queue[2].select = 0;
    bus_queue.push_back(read_of(DELAY));
    bus_queue.push_back(write_of(ID, 32'd0));
    bus_queue.push_back(write_of(APPLIED_DELAY, 32'd9));
    bus_queue.push_back(write_of(12'h00C, 32'hFFFF_FFFF));
    bus_queue.push_back(read_of(12'h00C));
    bus_queue.push_back(read_of(12'h0FC));
    bus_queue.push_back(read_of(12'h800));
    bus_queue.push_back(read_of(ID));
    bus_queue.push_back(read_of(APPLIED_DELAY));
    bus_call(1);
    foreach (bus_error[i])
      if (bus_error[i])
        fail($sformatf("transfer %0d of the no-effect sequence got ERROR", i));
    if (bus_data[3][5:0] != 6'd21)
      fail($sformatf("IDLE, BUSY or unselected write changed DELAY to 0x%08h", bus_data[3]));
    if (bus_data[7] != 0 || bus_data[8] != 0 || bus_data[9] != 0)
      fail("unlisted address reads non-zero");
    if (bus_data[10] != ID_VALUE || bus_data[11][5:0] != 0)
      fail("write to a read-only register took effect");

    // readback of the applied set, every field bit once as 1 and once as 0
    sweep(CLEAR);
    settings = '0;
    settings.pin_mask[0] = 16'h1E5A;
    settings.pin_mask[1] = 16'h2D69;
    settings.pin_mask[2] = 16'h4B87;
    settings.pin_mask[3] = 16'h87B4;
    settings.delay = 6'd32;
    settings.row_shift = 5'd17;
    settings.column_shift = 4'd10;
    settings.row_bits = 3'd5;
    apply_settings(settings);
    for (int s = 0; s < 4; s++)
      settings.pin_mask[s] = ~settings.pin_mask[s];
    settings.delay = 6'd31;
    settings.row_shift = 5'd14;
    settings.column_shift = 4'd5;
    settings.row_bits = 3'd2;
    apply_settings(settings);
    settings = random_settings(1);
    settings.delay = 6'd13;
    apply_settings(settings);
    #(STATUS_SETTLE);
    check_applied();

    // configuration written during an apply goes to the shadow only
    during = settings;
    during.delay = 6'd9;
    during.pin_mask[1] = 16'h1234;
    during.row_bits = settings.row_bits + 3'd1;
    write_settings(settings);
    bus_queue.delete();
    bus_queue.push_back(write_of(command_register(APPLY), '0));
    bus_queue.push_back(write_of(DELAY, 32'd9));
    bus_queue.push_back(write_of(PIN_MASK + 12'd4, 32'h1234));
    bus_queue.push_back(write_of(CELL, cell_value(during)));
    bus_call(1);
    if (bus_error[0] || bus_error[1] || bus_error[2] || bus_error[3])
      fail("apply followed by configuration writes got ERROR");
    wait_not_busy(COMMAND_LIMIT, status);
    if (status[REFUSED_BIT])
      fail("apply refused");
    void'(model.command_apply(settings));
    delay_now = int'(model.applied.delay);
    shadow = during;
    #(STATUS_SETTLE);
    check_applied();
    expect_register(DELAY, 32'd9, 32'h3F, "DELAY written during an apply");
    expect_register(PIN_MASK + 12'd4, 32'h1234, 32'hFFFF, "PIN_MASK1 written during an apply");

    // while armed, configuration writes and apply get ERROR and change nothing
    arm_capture();
    #(STATUS_SETTLE);
    // and a read directly after each refused write takes its one wait state like any other
    bus_queue.delete();
    readback.delete();
    bus_queue.push_back(write_of(PIN_MASK + 12'd8, 32'hFFFF));
    bus_queue.push_back(write_of(DELAY, 32'd30));
    queue_read(DELAY, 32'd9, 32'h3F);
    bus_queue.push_back(write_of(CELL, 32'h0001_0101));
    queue_read(CELL, cell_value(during), 32'h0007_0F1F);
    bus_queue.push_back(write_of(command_register(APPLY), '0));
    queue_read(PIN_MASK + 12'd8, {16'b0, during.pin_mask[2]}, 32'hFFFF);
    bus_call(1);
    foreach (bus_queue[i])
      if (bus_queue[i].write && !bus_error[i])
        fail($sformatf("write %0d while armed was not refused with ERROR", i));
    check_readback();

    // capture with the applied masks and cell size
    gen_sites = 4'hF;
    gen_rate = 0.5;
    run_traffic(GEN_WORKLOAD, 600);
    gen_site = 3;
    run_traffic(GEN_ALIGN, 100);
    disarm_capture();
    wait_quiet(20us);
    command(APPLY);
    #(STATUS_SETTLE);
    check_applied();
    arm_capture();
    run_traffic(GEN_WORKLOAD, 400);
    finish_with_dump();
    read_window();
  endtask

  task automatic test_review();
    settings_t settings;
    logic [31:0] status;
    bit error;
    settings = plain_settings(8);
    start_up();
    sweep(CLEAR);
    write_settings(settings);
    command(APPLY);

    // arm with apply written in the next transfer, and apply right after arm is idle
    bus_queue.delete();
    bus_queue.push_back(write_of(command_register(ARM), '0));
    bus_queue.push_back(write_of(command_register(APPLY), '0));
    bus_queue.push_back(read_of(STATUS));
    bus_call(1);
    if (bus_error[0] || !bus_error[1])
      fail("arm then apply back to back: expected OKAY then ERROR");
    wait_not_busy(COMMAND_LIMIT, status);
    void'(model.command_arm());
    write_register(command_register(APPLY), '0, error);
    if (!error) begin
      wait_not_busy(COMMAND_LIMIT, status);
      if (!status[REFUSED_BIT])
        fail($sformatf("apply taken while armed: STATUS 0x%08h", status));
    end
    $display("apply right after arm: %s", error ? "ERROR on the bus" : "REFUSED by the pattern domain");
    check_applied();

    // buffer full and FIFOs empty, then the last armed vector sets new bits on all four sites
    drain_mode = DRAIN_LOW;
    fill_buffer(1, model.capacity);
    if (model.in_buffer != model.capacity || model.fifo_total() != 0)
      fail($sformatf("buffer holds %0d of %0d with %0d in FIFOs", model.in_buffer, model.capacity, model.fifo_total()));
    last_vector_everywhere();
    disarm_capture();
    void'(model.command_sweep(DUMP));
    send_command(DUMP, error);
    if (error)
      fail("dump got ERROR");
    #(5us);
    read_status(status);
    if (!status[BUSY_BIT] || !status[SWEEPING_BIT])
      fail($sformatf("STATUS 0x%08h while the dump waits for the FIFOs", status));
    drain_mode = DRAIN_HIGH;
    wait_not_busy(SWEEP_LIMIT, status);
    wait_quiet(100us);
    check_counters();
  endtask

  task automatic last_vector_everywhere();
    logic [29:0] address;
    logic [31:0] current;
    logic [15:0] mask;
    directed_address.delete();
    directed_valid.delete();
    directed_data.delete();
    address = random_address();
    directed_address.push_back(address);
    directed_valid.push_back(4'hF);
    directed_data.push_back('0);
    for (int s = 0; s < 4; s++) begin
      mask = model.applied.pin_mask[s];
      current = model.bitmap[model.tile_of(s, address)][model.word_address(address, model.applied)];
      directed_data[0][64*s +: 64] = spread(choose_fail(current, mask, 1, 0), mask);
    end
    run_traffic(GEN_DIRECTED, 1);
  endtask

  // each test runs in a process of its own
  bit started = 0;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    fork
      watchdog(test_name == "workload" ? 1ms : 3ms);
    join_none
    case (test_name)
      "workload",
      "random",
      "delays",
      "buffer_full",
      "burst",
      "sweep",
      "reset_pat",
      "reset_drain",
      "reset_ahb",
      "commands",
      "config",
      "review":
        started = 1;
      default:
        stop_run($sformatf("unknown test %s", test_name));
    endcase
  end

  initial begin
    wait (started);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "random") begin
      test_random();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "delays") begin
      test_delays();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "buffer_full") begin
      test_buffer_full();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "burst") begin
      test_burst();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "sweep") begin
      test_sweep();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_pat") begin
      test_reset_pat();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_drain") begin
      test_reset_drain();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_ahb") begin
      test_reset_ahb();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "commands") begin
      test_commands();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "config") begin
      test_config();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "review") begin
      test_review();
      finish_run();
    end
  end

endmodule
