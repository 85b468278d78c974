`timescale 1ns/1ps

module louth_beq_tb;

  // REGISTER MAP
  localparam logic [12:0] ID         = 13'h000;
  localparam logic [12:0] CTRL       = 13'h004;
  localparam logic [12:0] STATUS     = 13'h008;
  localparam logic [12:0] CONFIG     = 13'h00C;
  localparam logic [12:0] JOB_LENGTH = 13'h010;
  localparam logic [12:0] JOB_MODE   = 13'h014;
  localparam logic [12:0] JOB_CMA    = 13'h018;
  localparam logic [12:0] JOB_STEP   = 13'h01C;
  localparam logic [12:0] JOB_LOOP   = 13'h020;
  localparam logic [12:0] MER_SIGNAL = 13'h040;
  localparam logic [12:0] MER_ERROR  = 13'h044;
  localparam logic [12:0] CARRIER    = 13'h048;
  localparam logic [12:0] WINDOW     = 13'h1000;

  localparam logic [31:0] ID_VALUE = 32'h4C42_5130;
  localparam logic [31:0] START    = 32'h1;
  localparam logic [31:0] IRQ_EN   = 32'h2;
  localparam logic [31:0] BUSY     = 32'h1;
  localparam logic [31:0] DONE     = 32'h2;
  localparam logic [31:0] CORE_RESET = 32'h4;
  localparam logic [31:0] LOST     = 32'h8;

  localparam logic [12:0] JOB_ADDR [5] = '{JOB_LENGTH, JOB_MODE, JOB_CMA, JOB_STEP, JOB_LOOP};
  localparam logic [31:0] JOB_MASK [5] = '{32'h0000_07FF, 32'h0000_7F33, 32'h0000_FFFF, 32'h0000_FFFF,
                                           32'h0000_0F0F};
  localparam logic [31:0] JOB_RESET [5] = '{32'h0, 32'h0000_0721, 32'h0, 32'h0, 32'h0};
  localparam logic [12:0] RESULT_ADDR [3] = '{MER_SIGNAL, MER_ERROR, CARRIER};

  localparam real HCLK_HIGH = 6.666;  // with HCLK_LOW, a 13.333 ns period
  localparam real HCLK_LOW  = 6.667;
  localparam real HCLK_PERIOD = 13.333;
  localparam int  ERROR_LIMIT = 10;
  localparam real DRIVE_DELAY = 1.0;  // bench inputs change this long after a clock edge

  // CLOCKS AND RESETS
  real  clk_period;
  logic clk;
  logic hclk;
  // Both resets start high so that they fall at time 0. From a random start that already
  // holds them low, the asynchronous resets would wait for the first clock edge.
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 8.474;
    end
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  // hclk starts off a clk edge, and the two periods share no short common multiple.
  initial begin
    hclk = 1'b0;
    #2.9;
    forever begin
      hclk = 1'b1;
      #(HCLK_HIGH);
      hclk = 1'b0;
      #(HCLK_LOW);
    end
  end

  // DESIGN
  logic        samp_valid;
  logic        samp_ready;
  logic [31:0] samp_data;
  logic        soft_valid;
  logic        soft_ready;
  logic [31:0] soft_data;
  logic        soft_last;
  logic        ahb_hsel;
  logic [12:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        irq;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  // OTHER SLAVE
  // Transfers with ahb_hsel low go to a second slave on the bus, which answers after two
  // wait states, so the design also sees ahb_hready low while it is not addressed.
  logic other_phase;
  logic other_ready;
  int   other_waits;
  bit   other_accept;
  bit   other_done;

  assign ahb_hready = other_phase ? other_ready : ahb_hreadyout;

  initial begin
    other_phase = 1'b0;
    other_ready = 1'b1;
    other_waits = 0;
    forever begin
      @(negedge hclk);
      other_done = other_phase && ahb_hready;
      other_accept = ahb_hready && !ahb_hsel && ahb_htrans[1];
      @(posedge hclk);
      #(DRIVE_DELAY);
      if (other_done || !hresetn) begin
        other_phase = 1'b0;
      end
      if (other_accept && hresetn) begin
        other_phase = 1'b1;
        other_waits = 2;
      end else if (other_waits > 0) begin
        other_waits--;
      end
      other_ready = !(other_phase && other_waits > 0);
    end
  end

  louth_beq dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .samp_valid    (samp_valid),
    .samp_ready    (samp_ready),
    .samp_data     (samp_data),
    .soft_valid    (soft_valid),
    .soft_ready    (soft_ready),
    .soft_data     (soft_data),
    .soft_last     (soft_last),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // BENCH UNITS
  logic check;          // reset has acted, outputs are judged
  logic capture_done;

  ahb_master u_ahb (
    .hclk    (hclk),
    .hresetn (hresetn),
    .hsel   (ahb_hsel),
    .haddr  (ahb_haddr),
    .htrans (ahb_htrans),
    .hwrite (ahb_hwrite),
    .hsize  (ahb_hsize),
    .hwdata (ahb_hwdata),
    .hready (ahb_hready),
    .hresp  (ahb_hresp),
    .hrdata (ahb_hrdata)
  );

  samp_source u_source (
    .clk        (clk),
    .rst_n      (rst_n),
    .check      (check),
    .samp_valid (samp_valid),
    .samp_ready (samp_ready),
    .samp_data  (samp_data),
    .done       (capture_done)
  );

  soft_sink u_sink (
    .clk          (clk),
    .rst_n        (rst_n),
    .check        (check),
    .capture_done (capture_done),
    .soft_valid   (soft_valid),
    .soft_ready   (soft_ready),
    .soft_data    (soft_data),
    .soft_last    (soft_last)
  );

  // CASE DATA
  string       case_dir;
  string       case_name;
  logic [32:0] job_words      [5];
  logic [32:0] result_words   [3];
  logic [32:0] snapshot_words [768];
  logic [32:0] symbol_words   [2048];
  int          symbols;
  int          sweeps;
  int          snapshots;

  // Snapshot contents that earlier jobs of this run left behind.
  logic [31:0] known_snapshot [768];
  bit          known          [32];

  // RUN STATE
  string test;
  int    errors;
  int    lanes;
  int    slot_cycles;
  bit    irq_enable_shadow;
  bit    done_shadow;
  real   watchdog_deadline;

  function automatic int total_errors();
    return errors + u_ahb.errors + u_source.errors + u_sink.errors;
  endfunction

  // $finish ends the run at the end of the time step, so the error count also keeps the
  // caller from printing a pass in the meantime.
  task automatic fail_now(input string message);
    errors++;
    $display("BENCH FAIL %s: %s (at %0t)", test, message, $time);
    $finish;
  endtask

  task automatic error(input string message);
    $display("ERROR: %s (at %0t)", message, $time);
    errors++;
  endtask

  task automatic watchdog_set(input real ns);
    watchdog_deadline = $realtime + ns;
  endtask

  // WATCHDOG AND ERROR LIMIT
  initial begin
    watchdog_deadline = 200000.0;
    forever begin
      #1000;
      if ($realtime > watchdog_deadline) begin
        fail_now("watchdog, the run hung");
      end
    end
  end

  always @(posedge hclk) begin
    if (total_errors() >= ERROR_LIMIT) begin
      fail_now($sformatf("%0d errors, stopped", total_errors()));
    end
  end

  // INTERRUPT
  // irq may be high only once the job has drained with IRQ_EN set, until DONE is cleared.
  always @(negedge hclk) begin
    if (check && hresetn && irq) begin
      if (!(irq_enable_shadow && (done_shadow || (u_sink.armed && u_sink.received == u_sink.count)))) begin
        error("irq high with no job end to report");
      end
    end
  end

  // OUTPUTS AT ONCE IN CORE RESET
  always @(negedge rst_n) begin
    #0.5;
    if (check && !rst_n && (samp_ready || soft_valid)) begin
      error("samp_ready or soft_valid still high after rst_n was asserted");
    end
  end

  // AHB ACCESS
  // Register accesses and response checks run in one process, so Verilator builds their
  // code once rather than at each of their many call sites.
  typedef enum int {ACCESS_IDLE, ACCESS_WRITE, ACCESS_READ, ACCESS_EXPECT, ACCESS_RESPONSE, ACCESS_VALUE} access_t;
  access_t     access;
  logic [12:0] access_addr;
  logic [31:0] access_data;
  logic [31:0] access_mask;
  bit          access_error;
  int          access_index;
  string       access_what;

  initial begin
    access = ACCESS_IDLE;
    forever begin
      wait (access != ACCESS_IDLE);
      case (access)
        ACCESS_WRITE: begin
          u_ahb.clear();
          u_ahb.add_write(access_addr, access_data);
          u_ahb.run();
          access_index = 0;
          access_what = $sformatf("write %h = %h", access_addr, access_data);
          response_body();
        end
        ACCESS_READ, ACCESS_EXPECT: begin
          u_ahb.clear();
          u_ahb.add_read(access_addr);
          u_ahb.run();
          access_index = 0;
          access_what = $sformatf("read %h", access_addr);
          if (access == ACCESS_EXPECT) begin
            access_error = 1'b0;
            value_body();
          end else begin
            response_body();
          end
          access_data = u_ahb.rsp_data[0];
        end
        ACCESS_RESPONSE: response_body();
        ACCESS_VALUE: value_body();
        default: ;
      endcase
      access = ACCESS_IDLE;
    end
  end

  task automatic response_body();
    if (u_ahb.rsp_error[access_index] !== access_error) begin
      error($sformatf("%s got %s, expected %s", access_what, response_name(u_ahb.rsp_error[access_index]),
                      response_name(access_error)));
    end
    check_waits(access_index);
  endtask

  task automatic value_body();
    response_body();
    if ((u_ahb.rsp_data[access_index] & access_mask) !== (access_data & access_mask)) begin
      error($sformatf("%s = %h, expected %h (mask %h)", access_what, u_ahb.rsp_data[access_index],
                      access_data, access_mask));
    end
  endtask

  task automatic access_call(input access_t step);
    access = step;
    wait (access == ACCESS_IDLE);
  endtask

  task automatic write_reg(input logic [12:0] addr, input logic [31:0] data, input bit expect_error = 1'b0);
    access_addr = addr;
    access_data = data;
    access_error = expect_error;
    access_call(ACCESS_WRITE);
  endtask

  task automatic read_reg(input logic [12:0] addr, output logic [31:0] data, input bit expect_error = 1'b0);
    access_addr = addr;
    access_error = expect_error;
    access_call(ACCESS_READ);
    data = access_data;
  endtask

  task automatic expect_reg(input logic [12:0] addr, input logic [31:0] expected,
                            input logic [31:0] mask = 32'hFFFF_FFFF);
    access_addr = addr;
    access_data = expected;
    access_mask = mask;
    access_call(ACCESS_EXPECT);
  endtask

  // Checks a response of the last burst, with its wait states.
  task automatic expect_response(input int index, input bit expect_error, input string what);
    access_index = index;
    access_error = expect_error;
    access_what = what;
    access_call(ACCESS_RESPONSE);
  endtask

  task automatic expect_read(input int index, input logic [31:0] expected, input logic [31:0] mask,
                             input string what);
    access_index = index;
    access_error = 1'b0;
    access_data = expected;
    access_mask = mask;
    access_what = what;
    access_call(ACCESS_VALUE);
  endtask

  // Register reads and CTRL writes take one wait state, result reads three, other register
  // writes none. An ERROR adds its first cycle to a CTRL write or a result read and ends a
  // window read at any point.
  task automatic check_waits(input int index);
    int waits;
    bit ok;
    bit result_read;
    if (!u_ahb.req_sel[index] || !u_ahb.req_trans[index][1]) return;
    waits = u_ahb.rsp_waits[index];
    result_read = !u_ahb.req_write[index] && u_ahb.req_size[index] == 3'b010
               && (u_ahb.req_addr[index] == MER_SIGNAL || u_ahb.req_addr[index] == MER_ERROR
                   || u_ahb.req_addr[index] == CARRIER);
    if (u_ahb.rsp_error[index] && u_ahb.req_addr[index] >= WINDOW) begin
      ok = waits >= 1 && waits <= 40;
    end else if (u_ahb.rsp_error[index] && u_ahb.req_addr[index] == CTRL && u_ahb.req_write[index]) begin
      ok = waits == 1 || waits == 2;
    end else if (u_ahb.rsp_error[index] && result_read) begin
      ok = waits == 4;
    end else if (u_ahb.rsp_error[index]) begin
      ok = waits == 1;
    end else if (u_ahb.req_addr[index] >= WINDOW) begin
      ok = waits >= 1 && waits <= 40;
    end else if (result_read) begin
      ok = waits == 3;
    end else if (!u_ahb.req_write[index] || u_ahb.req_addr[index] == CTRL) begin
      ok = waits == 1;
    end else begin
      ok = waits == 0;
    end
    if (!ok) begin
      error($sformatf("%s of %h took %0d wait states", u_ahb.req_write[index] ? "write" : "read",
                      u_ahb.req_addr[index], waits));
    end
  endtask

  function automatic string result_name(input int index);
    case (index)
      0: return "MER_SIGNAL";
      1: return "MER_ERROR";
      default: return "CARRIER";
    endcase
  endfunction

  function automatic string response_name(input logic resp);
    return resp ? "ERROR" : "OKAY";
  endfunction

  function automatic logic [12:0] window_addr(input int snapshot, input int tap);
    return WINDOW + 13'(4 * (32 * snapshot + tap));
  endfunction

  // Polls STATUS until (value & mask) == match; fails the run after limit reads.
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] match, input int limit,
                             input string what);
    logic [31:0] data;
    for (int i = 0; i < limit; i++) begin
      read_reg(STATUS, data);
      if ((data & mask) == match) begin
        return;
      end
    end
    fail_now($sformatf("STATUS never showed %s (last %h)", what, data));
  endtask

  // RESETS
  task automatic reset_both();
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (4) @(posedge clk);
    check = 1'b1;
    repeat (6) @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b1;
    repeat (3) @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    wait_status(BUSY | CORE_RESET, 32'h0, 40, "the core out of reset");
    u_ahb.idle_check = 1'b1;
  endtask

  task automatic check_reset_values();
    logic [31:0] data;
    expect_reg(ID, ID_VALUE);
    expect_reg(CTRL, 32'h0);
    expect_reg(STATUS, 32'h0);
    read_reg(CONFIG, data);
    lanes = int'(data);
    if (lanes < 1 || lanes > 3) begin
      error($sformatf("CONFIG reads %h, expected a lane count of 1 to 3", data));
      lanes = 1;
    end
    slot_cycles = 2 * ((24 + lanes - 1) / lanes) + 12;
    for (int i = 0; i < 5; i++) begin
      expect_reg(JOB_ADDR[i], JOB_RESET[i]);
    end
    for (int i = 0; i < 3; i++) begin
      expect_reg(RESULT_ADDR[i], 32'h0);
    end
  endtask

  task automatic core_reset_assert();
    rst_n = 1'b0;
    u_source.open = 1'b0;
    u_sink.stop();
    for (int i = 0; i < 32; i++) begin
      known[i] = 1'b0;
    end
  endtask

  // Asserts rst_n between clk edges, or during a window read, and judges the ports and
  // registers in reset and after it.
  task automatic core_reset_pulse(input bit job_running, input bit cut_window_read);
    logic [31:0] data;

    if (cut_window_read) begin
      fork
        begin
          u_ahb.clear();
          u_ahb.add_read(window_addr(0, 3));
          u_ahb.run();
        end
        begin
          repeat (4) @(posedge hclk);
          #1.3;
          core_reset_assert();
        end
      join
      expect_response(0, 1'b1, "window read cut by a core reset");
    end else begin
      @(posedge clk);
      #(clk_period * 0.37);
      core_reset_assert();
    end

    // AHB side while the core is in reset
    wait_status(CORE_RESET, CORE_RESET, 10, "CORE_RESET");
    expect_reg(STATUS, CORE_RESET | (job_running ? LOST : 32'h0), ~BUSY);
    write_reg(CTRL, START | IRQ_EN, 1'b1);
    read_reg(window_addr(0, 0), data, 1'b1);
    read_reg(window_addr(0, 25), data, 1'b1);
    for (int i = 0; i < 5; i++) begin
      expect_reg(JOB_ADDR[i], job_words[i][31:0], JOB_MASK[i]);
    end
    expect_reg(CTRL, irq_enable_shadow ? IRQ_EN : 32'h0, IRQ_EN);
    expect_reg(ID, ID_VALUE);
    repeat (30) @(posedge clk);

    // An access in the first hclk cycle after the release
    @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    u_ahb.clear();
    u_ahb.add_read(JOB_LENGTH);
    u_ahb.add_write(CTRL, irq_enable_shadow ? IRQ_EN : 32'h0);
    u_ahb.add_read(CTRL);
    u_ahb.add_read(JOB_CMA);
    u_ahb.add_read(STATUS);
    u_ahb.run();
    expect_read(0, job_words[0][31:0], JOB_MASK[0], "JOB_LENGTH after the core reset");
    expect_response(1, 1'b0, "CTRL write after the core reset");
    expect_read(2, irq_enable_shadow ? IRQ_EN : 32'h0, 32'hFFFF_FFFF, "CTRL after the core reset");
    expect_read(3, job_words[2][31:0], JOB_MASK[2], "JOB_CMA after the core reset");
    expect_read(4, job_running ? LOST : 32'h0, LOST | DONE, "STATUS after the core reset");

    wait_status(CORE_RESET | BUSY, 32'h0, 20, "the core back from reset");
  endtask

  task automatic clear_lost();
    expect_reg(STATUS, LOST);
    write_reg(STATUS, LOST);
    expect_reg(STATUS, 32'h0);

    // no job restarts by itself
    repeat (100) @(posedge clk);
  endtask

  // CASES
  task automatic load_case(input string name);
    int words;
    string dir;

    case_name = name;
    dir = {case_dir, "/", name};
    for (int i = 0; i < 5; i++) job_words[i] = {1'b1, 32'h0};
    for (int i = 0; i < 3; i++) result_words[i] = {1'b1, 32'h0};
    for (int i = 0; i < 768; i++) snapshot_words[i] = {1'b1, 32'h0};
    for (int i = 0; i < 2048; i++) symbol_words[i] = {1'b1, 32'h0};
    $readmemh({dir, "/job.hex"}, job_words);
    $readmemh({dir, "/results.hex"}, result_words);
    $readmemh({dir, "/snapshots.hex"}, snapshot_words);
    $readmemh({dir, "/symbols.hex"}, symbol_words);

    for (int i = 0; i < 5; i++) begin
      if (job_words[i][32]) fail_now({dir, "/job.hex is missing or short"});
    end
    for (int i = 0; i < 3; i++) begin
      if (result_words[i][32]) fail_now({dir, "/results.hex is missing or short"});
    end
    symbols = int'(job_words[0][10:0]) + 1;
    sweeps = int'(job_words[1][1:0]) + 1;
    snapshots = symbols / 64;

    u_source.load({dir, "/samples.hex"}, words);
    if (words != 2 * symbols) fail_now($sformatf("%s/samples.hex has %0d words, expected %0d", dir, words, 2 * symbols));
    u_sink.load({dir, "/soft.hex"}, words);
    if (words != symbols) fail_now($sformatf("%s/soft.hex has %0d words, expected %0d", dir, words, symbols));
    words = 0;
    while (words < 768 && !snapshot_words[words][32]) words++;
    if (words != 24 * snapshots) fail_now($sformatf("%s/snapshots.hex has %0d words, expected %0d", dir, words, 24 * snapshots));
    words = 0;
    while (words < 2048 && !symbol_words[words][32]) words++;
    if (words != symbols) fail_now($sformatf("%s/symbols.hex has %0d words, expected %0d", dir, words, symbols));
  endtask

  // Time allowed for one job, in hclk cycles.
  function automatic int job_limit_hclk();
    real cycles;
    cycles = real'(sweeps) * symbols * slot_cycles + 3.0 * symbols + 2000.0;
    if (u_source.gaps || u_sink.stalls) begin
      cycles = cycles + 12.0 * symbols;
    end
    return int'(cycles * 1.5 * clk_period / HCLK_PERIOD) + 500;
  endfunction

  // JOBS
  task automatic configure_job();
    for (int i = 0; i < 5; i++) begin
      write_reg(JOB_ADDR[i], job_words[i][31:0]);
    end
    for (int i = 0; i < 5; i++) begin
      expect_reg(JOB_ADDR[i], job_words[i][31:0], JOB_MASK[i]);
    end
  endtask

  task automatic prepare_body();
    load_case(service_name);
    configure_job();
    write_reg(CTRL, service_irq ? IRQ_EN : 32'h0);
    irq_enable_shadow = service_irq;
    expect_reg(STATUS, 32'h0);
    u_source.arm(2 * symbols);
    u_sink.arm(symbols);
    watchdog_set(real'(job_limit_hclk() + 20000) * HCLK_PERIOD);
  endtask

  // START, then at once CTRL (START still pending), the results (0 while busy) and STATUS.
  task automatic start_body();
    u_source.open = 1'b1;
    u_ahb.clear();
    u_ahb.add_write(CTRL, START | (irq_enable_shadow ? IRQ_EN : 32'h0));
    u_ahb.add_read(CTRL);
    u_ahb.add_read(MER_SIGNAL);
    u_ahb.add_read(MER_ERROR);
    u_ahb.add_read(CARRIER);
    u_ahb.add_read(STATUS);
    u_ahb.run();
    expect_response(0, 1'b0, "START");
    expect_read(1, START | (irq_enable_shadow ? IRQ_EN : 32'h0), 32'hFFFF_FFFF, "CTRL right after START");
    expect_read(2, 32'h0, 32'hFFFF_FFFF, "MER_SIGNAL while busy");
    expect_read(3, 32'h0, 32'hFFFF_FFFF, "MER_ERROR while busy");
    expect_read(4, 32'h0, 32'hFFFF_FFFF, "CARRIER while busy");
    expect_read(5, BUSY, 32'hFFFF_FFFF, "STATUS right after START");
  endtask

  // Waits for the end of the job, by irq or by polling STATUS.
  task automatic wait_done();
    int limit;
    logic [31:0] data;

    limit = job_limit_hclk();
    if (irq_enable_shadow) begin
      for (int i = 0; i <= limit; i++) begin
        @(negedge hclk);
        if (irq) break;
        if (i == limit) fail_now($sformatf("%s: no irq after %0d hclk cycles (%0d of %0d samples, %0d of %0d symbols)",
                                           case_name, limit, u_source.sent, u_source.count, u_sink.received, symbols));
      end
    end else begin
      for (int i = 0; i <= limit / 16; i++) begin
        repeat (12) @(posedge hclk);
        read_reg(STATUS, data);
        if (data & DONE) break;
        if (!(data & BUSY)) begin
          error($sformatf("%s: STATUS %h, BUSY fell before DONE", case_name, data));
        end
        if (i == limit / 16) fail_now($sformatf("%s: no DONE after %0d hclk cycles (%0d of %0d samples, %0d of %0d symbols)",
                                                case_name, limit, u_source.sent, u_source.count, u_sink.received, symbols));
      end
    end
    // BUSY falls a few cycles after DONE rises
    for (int i = 0; i <= 10; i++) begin
      read_reg(STATUS, data);
      if (!(data & DONE)) error($sformatf("%s: STATUS %h after the end of the job", case_name, data));
      if (!(data & BUSY)) break;
      if (i == 10) error($sformatf("%s: BUSY still 1 ten reads after DONE", case_name));
    end
    if (u_sink.received != symbols) begin
      error($sformatf("%s: job ended after %0d of %0d soft decisions", case_name, u_sink.received, symbols));
    end
    if (u_source.sent != 2 * symbols) begin
      error($sformatf("%s: job ended after %0d of %0d samples", case_name, u_source.sent, 2 * symbols));
    end
    done_shadow = 1'b1;
  endtask

  task automatic check_results();
    u_ahb.clear();
    for (int i = 0; i < 3; i++) begin
      u_ahb.add_read(RESULT_ADDR[i]);
    end
    u_ahb.run();
    for (int i = 0; i < 3; i++) begin
      expect_response(i, 1'b0, result_name(i));
      if (u_ahb.rsp_data[i] !== result_words[i][31:0]) begin
        $display("MISMATCH %s %s: expected %h, got %h", case_name, result_name(i), result_words[i][31:0],
                 u_ahb.rsp_data[i]);
        errors++;
      end
    end
  endtask

  // Every valid snapshot in full, a few words of each older one, and the unused words.
  task automatic check_snapshots();
    logic [31:0] data;

    for (int n = 0; n < snapshots; n++) begin
      u_ahb.clear();
      for (int t = 0; t < 24; t++) begin
        u_ahb.add_read(window_addr(n, t));
      end
      u_ahb.run();
      for (int t = 0; t < 24; t++) begin
        expect_response(t, 1'b0, "window read");
        if (u_ahb.rsp_data[t] !== snapshot_words[24 * n + t][31:0]) begin
          $display("MISMATCH %s snapshot %0d tap %0d: expected %h, got %h", case_name, n, t,
                   snapshot_words[24 * n + t][31:0], u_ahb.rsp_data[t]);
          errors++;
        end
        known_snapshot[24 * n + t] = snapshot_words[24 * n + t][31:0];
      end
      known[n] = 1'b1;
    end

    for (int n = snapshots; n < 32; n++) begin
      if (known[n]) begin
        u_ahb.clear();
        u_ahb.add_read(window_addr(n, 0));
        u_ahb.add_read(window_addr(n, 9));
        u_ahb.add_read(window_addr(n, 16));
        u_ahb.add_read(window_addr(n, 23));
        u_ahb.run();
        expect_read(0, known_snapshot[24 * n], 32'hFFFF_FFFF, $sformatf("kept snapshot %0d tap 0", n));
        expect_read(1, known_snapshot[24 * n + 9], 32'hFFFF_FFFF, $sformatf("kept snapshot %0d tap 9", n));
        expect_read(2, known_snapshot[24 * n + 16], 32'hFFFF_FFFF, $sformatf("kept snapshot %0d tap 16", n));
        expect_read(3, known_snapshot[24 * n + 23], 32'hFFFF_FFFF, $sformatf("kept snapshot %0d tap 23", n));
      end
    end

    u_ahb.clear();
    for (int t = 24; t < 32; t++) begin
      u_ahb.add_read(window_addr(0, t));
    end
    u_ahb.add_read(window_addr(31, 31));
    u_ahb.run();
    for (int t = 0; t < 9; t++) begin
      expect_read(t, 32'h0, 32'hFFFF_FFFF, "unused window word");
    end
  endtask

  task automatic clear_done();
    write_reg(STATUS, DONE);
    expect_reg(STATUS, 32'h0);
    for (int i = 0; i <= 4; i++) begin
      if (!irq) break;
      if (i == 4) error("irq still high after DONE was cleared");
      @(negedge hclk);
    end
    done_shadow = 1'b0;
  endtask

  task automatic finish_body();
    longint sweep_cycles;

    wait_done();

    // The sweeps take one slot a symbol. Fill, tail, reversal and the start of the drain
    // may add up to two slots and 100 cycles a sweep.
    sweep_cycles = u_sink.first_cycle - u_source.last_cycle;
    if (sweep_cycles < longint'(sweeps) * symbols * slot_cycles ||
        sweep_cycles > longint'(sweeps) * ((symbols + 2) * slot_cycles + 100)) begin
      error($sformatf("%s: %0d cycles from the last sample to the first soft decision, expected %0d to %0d",
                      case_name, sweep_cycles, sweeps * symbols * slot_cycles,
                      sweeps * ((symbols + 2) * slot_cycles + 100)));
    end
    expect_reg(STATUS, DONE);
    if (irq !== irq_enable_shadow) begin
      error($sformatf("irq is %0d with DONE set and IRQ_EN %0d", irq, irq_enable_shadow));
    end
    check_results();
    check_snapshots();
    expect_reg(CTRL, irq_enable_shadow ? IRQ_EN : 32'h0);
    if (service_clear) begin
      clear_done();
    end
    u_source.stop();
    u_sink.stop();
    u_source.gaps = 1'b0;
    u_sink.stalls = 1'b0;
    $display("job %s: %0d symbols, %0d sweeps, %0d cycles from the last sample to the first soft decision",
             case_name, symbols, sweeps, sweep_cycles);
  endtask

  // JOB SERVICE
  // Job steps run in this one process, so Verilator builds their code once rather than at
  // every call site.
  typedef enum int {SERVICE_IDLE, SERVICE_PREPARE, SERVICE_START, SERVICE_FINISH} service_t;
  service_t service;
  string    service_name;
  bit       service_irq;
  bit       service_clear;

  initial begin
    service = SERVICE_IDLE;
    forever begin
      wait (service != SERVICE_IDLE);
      case (service)
        SERVICE_PREPARE: prepare_body();
        SERVICE_START: start_body();
        SERVICE_FINISH: finish_body();
        default: ;
      endcase
      service = SERVICE_IDLE;
    end
  end

  task automatic service_call(input service_t step);
    service = step;
    wait (service == SERVICE_IDLE);
  endtask

  task automatic prepare_job(input string name, input bit irq_enable);
    service_name = name;
    service_irq = irq_enable;
    service_call(SERVICE_PREPARE);
  endtask

  task automatic start_job();
    service_call(SERVICE_START);
  endtask

  task automatic finish_job(input bit clear = 1'b1);
    service_clear = clear;
    service_call(SERVICE_FINISH);
  endtask

  task automatic run_job(input string name, input bit irq_enable = 1'b1);
    prepare_job(name, irq_enable);
    start_job();
    finish_job();
  endtask

  // WORKLOAD
  task automatic test_workload();
    longint cycles;
    run_job("workload");
    if (sweeps != 1) fail_now("the workload case must be a one-sweep job");
    cycles = u_sink.first_cycle - u_source.last_cycle;
    $display("FIGURE cycles_per_symbol %0d", cycles / symbols);
    $display("FIGURE lanes %0d", lanes);
  endtask

  // IDEAL CHANNEL
  task automatic test_ideal();
    logic [15:0] in_phase;
    logic [15:0] quadrature;
    run_job("ideal");
    for (int s = 0; s < symbols; s++) begin
      in_phase = 16'($signed(u_sink.taken[s][31:20]));
      quadrature = 16'($signed(u_sink.taken[s][19:8]));
      if ({in_phase, quadrature} !== symbol_words[s][31:0]) begin
        $display("MISMATCH ideal symbol %0d: transmitted %h, soft decision z %h", s, symbol_words[s][31:0],
                 {in_phase, quadrature});
        errors++;
      end
    end
  endtask

  // AHB
  task automatic test_register_access();
    logic [31:0] data;

    write_reg(JOB_LENGTH, 32'h123);
    write_reg(JOB_CMA, 32'h4567);

    u_ahb.clear();
    u_ahb.add(1'b1, 1'b1, JOB_LENGTH, 3'b000, 2'b10, 32'h55);      // byte
    u_ahb.add(1'b1, 1'b1, JOB_LENGTH, 3'b001, 2'b10, 32'h55);      // halfword
    u_ahb.add(1'b1, 1'b1, JOB_LENGTH, 3'b011, 2'b10, 32'h55);      // doubleword
    u_ahb.add(1'b1, 1'b0, JOB_LENGTH, 3'b000, 2'b10, 32'h0);
    u_ahb.add(1'b1, 1'b0, JOB_CMA, 3'b001, 2'b10, 32'h0);
    u_ahb.add(1'b1, 1'b1, JOB_LENGTH + 13'h2, 3'b010, 2'b10, 32'h55);   // unaligned
    u_ahb.add(1'b1, 1'b0, JOB_LENGTH + 13'h1, 3'b010, 2'b10, 32'h0);
    u_ahb.add(1'b1, 1'b0, WINDOW + 13'h2, 3'b010, 2'b10, 32'h0);
    u_ahb.add(1'b1, 1'b0, WINDOW, 3'b001, 2'b10, 32'h0);
    u_ahb.add(1'b1, 1'b1, 13'h024, 3'b010, 2'b10, 32'h55);        // unmapped
    u_ahb.add(1'b1, 1'b0, 13'h024, 3'b010, 2'b10, 32'h0);
    u_ahb.add(1'b1, 1'b0, 13'h03C, 3'b010, 2'b10, 32'h0);
    u_ahb.add(1'b1, 1'b0, 13'h04C, 3'b010, 2'b10, 32'h0);
    u_ahb.add(1'b1, 1'b0, 13'h100, 3'b010, 2'b10, 32'h0);
    u_ahb.add(1'b1, 1'b0, 13'hFFC, 3'b010, 2'b10, 32'h0);
    u_ahb.add(1'b1, 1'b1, ID, 3'b010, 2'b10, 32'h55);             // read-only
    u_ahb.add(1'b1, 1'b1, CONFIG, 3'b010, 2'b10, 32'h3);
    u_ahb.add(1'b1, 1'b1, MER_SIGNAL, 3'b010, 2'b10, 32'h55);
    u_ahb.add(1'b1, 1'b1, MER_ERROR, 3'b010, 2'b10, 32'h55);
    u_ahb.add(1'b1, 1'b1, CARRIER, 3'b010, 2'b10, 32'h55);
    u_ahb.add(1'b1, 1'b1, WINDOW, 3'b010, 2'b10, 32'h55);         // window
    u_ahb.add(1'b1, 1'b1, window_addr(3, 30), 3'b010, 2'b10, 32'h55);
    u_ahb.run();
    for (int i = 0; i < 22; i++) begin
      expect_response(i, 1'b1, $sformatf("illegal access %0d (addr %h size %0d write %0d)", i,
                                         u_ahb.req_addr[i], u_ahb.req_size[i], u_ahb.req_write[i]));
    end

    // IDLE, BUSY and unselected transfers
    u_ahb.clear();
    u_ahb.add(1'b1, 1'b1, JOB_LENGTH, 3'b010, 2'b00, 32'h77);
    u_ahb.add(1'b1, 1'b1, JOB_LENGTH, 3'b010, 2'b01, 32'h78);
    u_ahb.add(1'b0, 1'b1, JOB_LENGTH, 3'b010, 2'b10, 32'h79);
    u_ahb.add(1'b1, 1'b1, CTRL, 3'b010, 2'b00, START);
    u_ahb.add(1'b0, 1'b1, CTRL, 3'b010, 2'b10, START);
    u_ahb.add(1'b1, 1'b1, STATUS, 3'b000, 2'b00, 32'h0);
    u_ahb.add_read(JOB_LENGTH);
    u_ahb.add_read(JOB_CMA);
    u_ahb.add_read(ID);
    u_ahb.add_read(CONFIG);
    u_ahb.add_read(MER_SIGNAL);
    u_ahb.add_read(CTRL);
    u_ahb.add_read(STATUS);
    u_ahb.run();
    for (int i = 0; i < 6; i++) begin
      expect_response(i, 1'b0, $sformatf("quiet transfer %0d", i));
    end
    expect_read(6, 32'h123, 32'hFFFF_FFFF, "JOB_LENGTH after refused writes");
    expect_read(7, 32'h4567, 32'hFFFF_FFFF, "JOB_CMA after refused reads");
    expect_read(8, ID_VALUE, 32'hFFFF_FFFF, "ID after a refused write");
    expect_read(9, 32'(lanes), 32'hFFFF_FFFF, "CONFIG after a refused write");
    expect_read(10, 32'h0, 32'hFFFF_FFFF, "MER_SIGNAL after a refused write");
    expect_read(11, 32'h0, 32'hFFFF_FFFF, "CTRL after quiet transfers");
    expect_read(12, 32'h0, 32'hFFFF_FFFF, "STATUS after quiet transfers");

    // Transfers to the other slave, stalling the bus between the design's own
    u_ahb.clear();
    u_ahb.add(1'b0, 1'b1, JOB_CMA, 3'b010, 2'b10, 32'h2222);
    u_ahb.add_write(JOB_CMA, 32'h1111);
    u_ahb.add(1'b0, 1'b1, JOB_CMA, 3'b010, 2'b10, 32'h3333);
    u_ahb.add_read(JOB_CMA);
    u_ahb.add(1'b0, 1'b0, JOB_CMA, 3'b010, 2'b10, 32'h0);
    u_ahb.add_write(CTRL, IRQ_EN);
    u_ahb.add(1'b0, 1'b1, CTRL, 3'b010, 2'b10, START);
    u_ahb.add_read(CTRL);
    u_ahb.add(1'b0, 1'b0, STATUS, 3'b010, 2'b10, 32'h0);
    u_ahb.add_write(CTRL, 32'h0);
    u_ahb.add_read(JOB_CMA);
    u_ahb.add_read(CTRL);
    u_ahb.add_read(STATUS);
    u_ahb.run();
    expect_response(1, 1'b0, "JOB_CMA write between other transfers");
    expect_read(3, 32'h1111, 32'hFFFF_FFFF, "JOB_CMA between other transfers");
    expect_response(5, 1'b0, "CTRL write between other transfers");
    expect_read(7, IRQ_EN, 32'hFFFF_FFFF, "CTRL between other transfers");
    expect_response(9, 1'b0, "CTRL write after other transfers");
    expect_read(10, 32'h1111, 32'hFFFF_FFFF, "JOB_CMA after other transfers");
    expect_read(11, 32'h0, 32'hFFFF_FFFF, "CTRL after other transfers");
    expect_read(12, 32'h0, 32'hFFFF_FFFF, "STATUS after other transfers");
    for (int i = 0; i < 9; i += 2) begin
      if (u_ahb.rsp_waits[i] != 2 || u_ahb.rsp_error[i]) error("the other slave did not answer");
    end

    // Field masks
    for (int i = 0; i < 5; i++) begin
      write_reg(JOB_ADDR[i], 32'hFFFF_FFFF);
      expect_reg(JOB_ADDR[i], JOB_MASK[i]);
      write_reg(JOB_ADDR[i], 32'h0);
      expect_reg(JOB_ADDR[i], 32'h0);
    end
    write_reg(CTRL, 32'hFFFF_FFFE);
    expect_reg(CTRL, IRQ_EN);
    write_reg(CTRL, 32'h0);
    write_reg(STATUS, 32'hFFFF_FFFF);
    expect_reg(STATUS, 32'h0);
    if (irq) error("irq high with nothing done");

    // Back-to-back write and read of one register
    u_ahb.clear();
    u_ahb.add_write(JOB_STEP, 32'h1234);
    u_ahb.add_read(JOB_STEP);
    u_ahb.add_write(JOB_STEP, 32'hABCD);
    u_ahb.add_read(JOB_STEP);
    u_ahb.add_read(JOB_LOOP);
    u_ahb.run();
    expect_read(1, 32'h1234, 32'hFFFF_FFFF, "JOB_STEP read right after its write");
    expect_read(3, 32'hABCD, 32'hFFFF_FFFF, "JOB_STEP read right after its second write");
    expect_read(4, 32'h0, 32'hFFFF_FFFF, "JOB_LOOP beside JOB_STEP");
  endtask

  // START and job-register writes in each of the first four hclk cycles after START.
  task automatic test_writes_after_start(input int delay, input bit start_first);
    logic [31:0] other [5];
    int first;

    prepare_job("len1", 1'b1);
    u_source.paused = 1'b1;
    for (int i = 0; i < 5; i++) begin
      other[i] = (job_words[i][31:0] ^ 32'h0000_0155) & JOB_MASK[i];
    end
    other[0] = 32'h64;

    u_source.open = 1'b1;
    u_ahb.clear();
    u_ahb.add_write(CTRL, START | IRQ_EN);
    u_ahb.add_idle(delay);
    first = u_ahb.count;
    if (start_first) begin
      u_ahb.add_write(CTRL, START | IRQ_EN);
    end
    for (int i = 0; i < 5; i++) begin
      u_ahb.add_write(JOB_ADDR[i], other[i]);
    end
    if (!start_first) begin
      u_ahb.add_write(CTRL, START | IRQ_EN);
    end
    for (int i = 0; i < 5; i++) begin
      u_ahb.add_read(JOB_ADDR[i]);
    end
    u_ahb.add_read(STATUS);
    u_ahb.run();

    expect_response(0, 1'b0, "START");
    for (int i = first; i < first + 6; i++) begin
      expect_response(i, 1'b1, $sformatf("write %h %0d cycles after START", u_ahb.req_addr[i], delay + i - first));
    end
    for (int i = 0; i < 5; i++) begin
      expect_read(first + 6 + i, job_words[i][31:0], JOB_MASK[i], "job register after a refused write");
    end
    expect_read(first + 11, BUSY, 32'hFFFF_FFFF, "STATUS while the job waits for samples");

    u_source.paused = 1'b0;
    finish_job();
  endtask

  // STATUS read back to back from START to DONE, at two phases.
  task automatic test_busy_poll(input string name, input int offset);
    int limit;
    bit done_seen;
    logic [31:0] value;

    prepare_job(name, 1'b0);
    limit = job_limit_hclk();
    u_source.open = 1'b1;
    u_ahb.clear();
    u_ahb.add_write(CTRL, START);
    u_ahb.add_idle(offset);
    u_ahb.poll_after(STATUS, DONE, DONE, limit);
    u_ahb.run();
    expect_response(0, 1'b0, "START");

    done_seen = 1'b0;
    foreach (u_ahb.poll_data[i]) begin
      value = u_ahb.poll_data[i];
      if (u_ahb.poll_error[i]) begin
        error($sformatf("STATUS read %0d after START got ERROR", i));
      end else if (value & DONE) begin
        done_seen = 1'b1;
      end else if (value !== BUSY) begin
        error($sformatf("STATUS read %0d after START = %h, BUSY dropped before DONE", i, value));
      end
    end
    if (!done_seen) fail_now($sformatf("no DONE in %0d STATUS reads", u_ahb.poll_data.size()));
    $display("STATUS read %0d times back to back from START to DONE", u_ahb.poll_data.size());

    finish_job(1'b0);

    // irq follows DONE and IRQ_EN, DONE is write-1-to-clear
    if (irq) error("irq high with IRQ_EN clear");
    write_reg(CTRL, IRQ_EN);
    irq_enable_shadow = 1'b1;
    repeat (3) @(negedge hclk);
    if (!irq) error("irq low with DONE and IRQ_EN set");
    write_reg(STATUS, ~DONE);
    expect_reg(STATUS, DONE);
    if (!irq) error("irq fell after a write of 0 to DONE");
    write_reg(CTRL, 32'h0);
    repeat (3) @(negedge hclk);
    irq_enable_shadow = 1'b0;
    if (irq) error("irq high with IRQ_EN clear");
    write_reg(STATUS, DONE);
    expect_reg(STATUS, 32'h0);
    done_shadow = 1'b0;
  endtask

  // Window and result reads, refused writes and quiet transfers during a job.
  task automatic test_reads_during_job();
    logic [31:0] old_word [96];
    bit          new_seen [96];
    int          word;
    int          iteration;
    int          refused_rounds;
    int          window_during_sweeps;
    logic [31:0] expected_new;
    logic [31:0] status;

    prepare_job("echo16", 1'b1);
    if (snapshots != 4) fail_now("echo16 must hold four snapshots");
    for (int n = 0; n < 4; n++) begin
      u_ahb.clear();
      for (int t = 0; t < 24; t++) begin
        u_ahb.add_read(window_addr(n, t));
      end
      u_ahb.run();
      for (int t = 0; t < 24; t++) begin
        expect_response(t, 1'b0, "window read before the job");
        old_word[24 * n + t] = u_ahb.rsp_data[t];
        new_seen[24 * n + t] = 1'b0;
      end
    end

    start_job();
    word = 0;
    refused_rounds = 0;
    window_during_sweeps = 0;
    for (iteration = 0; iteration < 100000; iteration++) begin
      u_ahb.clear();
      u_ahb.add_read(window_addr(word / 24, word % 24));
      u_ahb.add_read(RESULT_ADDR[iteration % 3]);
      if (iteration % 5 == 0) begin
        u_ahb.add(1'b1, 1'b1, JOB_LENGTH, 3'b010, 2'b00, 32'h3);
        u_ahb.add(1'b1, 1'b1, JOB_MODE, 3'b010, 2'b01, 32'h3);
      end
      u_ahb.add_read(STATUS);
      u_ahb.run();
      status = u_ahb.rsp_data[u_ahb.count - 1];

      expected_new = snapshot_words[word][31:0];
      if (u_ahb.rsp_error[0]) begin
        error($sformatf("window read of snapshot %0d tap %0d during the job got ERROR", word / 24, word % 24));
      end else if (u_ahb.rsp_data[0] === expected_new && expected_new !== old_word[word]) begin
        new_seen[word] = 1'b1;
      end else if (u_ahb.rsp_data[0] !== old_word[word] || new_seen[word]) begin
        error($sformatf("window read of snapshot %0d tap %0d during the job = %h, expected old %h or new %h",
                        word / 24, word % 24, u_ahb.rsp_data[0], old_word[word], expected_new));
      end
      if (capture_done) window_during_sweeps++;
      if ((status & BUSY) && u_ahb.rsp_data[1] !== 32'h0) begin
        error($sformatf("%s read %h while busy", result_name(iteration % 3), u_ahb.rsp_data[1]));
      end
      if (iteration % 5 == 0) begin
        expect_response(2, 1'b0, "IDLE transfer during the job");
        expect_response(3, 1'b0, "BUSY transfer during the job");
      end
      word = (word + 1) % 96;

      // Writes while busy, once during capture and once during the sweeps
      if ((iteration == 2 || (refused_rounds == 1 && window_during_sweeps == 100)) && (status & BUSY)) begin
        u_ahb.clear();
        for (int i = 0; i < 5; i++) begin
          u_ahb.add_write(JOB_ADDR[i], ~job_words[i][31:0]);
        end
        u_ahb.add_write(CTRL, START | IRQ_EN);
        for (int i = 0; i < 5; i++) begin
          u_ahb.add_read(JOB_ADDR[i]);
        end
        u_ahb.add_read(CTRL);
        u_ahb.run();
        for (int i = 0; i < 6; i++) begin
          expect_response(i, 1'b1, $sformatf("write %h while busy", u_ahb.req_addr[i]));
        end
        for (int i = 0; i < 5; i++) begin
          expect_read(6 + i, job_words[i][31:0], JOB_MASK[i], "job register after a write while busy");
        end
        expect_read(11, IRQ_EN, 32'hFFFF_FFFF, "CTRL while busy");
        refused_rounds++;
      end

      if (status & DONE) break;
    end
    if (refused_rounds != 2) error("the writes while busy did not run twice");
    if (window_during_sweeps < 200) error("too few window reads during the sweeps");
    finish_job();
  endtask

  task automatic test_ahb();
    int delays;
    delays = 4;
    test_register_access();
    for (int delay = 0; delay < delays; delay++) begin
      test_writes_after_start(delay, 1'b1);
      test_writes_after_start(delay, 1'b0);
    end
    test_busy_poll("len1", 1);
    test_busy_poll("len101", 0);
    test_reads_during_job();
  endtask

  // CORE RESET
  // The len101 samples cut to a one-sweep job of SHORT_SYMBOLS. Its soft decisions are not in
  // any case file, so the sink only checks the stream rules.
  localparam int SHORT_SYMBOLS = 24;

  task automatic short_job_setup();
    load_case("len101");
    job_words[0] = 33'(SHORT_SYMBOLS - 1);
    job_words[1] = {3'b0, job_words[1][31:2], 2'b00};
    symbols = SHORT_SYMBOLS;
    sweeps = 1;
    snapshots = 0;
    configure_job();
    write_reg(CTRL, 32'h0);
    irq_enable_shadow = 1'b0;
    u_sink.compare = 1'b0;
  endtask

  function automatic string phase_name(input int phase);
    case (phase)
      0: return "capture";
      1: return "sweep";
      default: return "drain";
    endcase
  endfunction

  // Starts a short job and, once it has reached the phase, reads STATUS back to back from the
  // hclk edge E until LOST shows, with rst_n asserted at E + offset. Every read with BUSY 0
  // must show DONE or LOST.
  task automatic status_try(input int phase, input real offset);
    logic [31:0] value;
    int limit;
    int last;

    watchdog_set(200000.0);
    u_source.arm(2 * symbols);
    u_sink.arm(symbols);
    u_source.open = 1'b1;
    write_reg(CTRL, START);

    limit = job_limit_hclk() * 2;
    case (phase)
      0: begin
        for (int i = 0; u_source.sent < 8; i++) begin
          @(posedge clk);
          if (i > limit) fail_now("capture did not start");
        end
      end
      1: begin
        for (int i = 0; !capture_done; i++) begin
          @(posedge clk);
          if (i > limit) fail_now("capture did not end");
        end
        repeat (symbols * slot_cycles / 2) @(posedge clk);
      end
      default: begin
        for (int i = 0; u_sink.received < 4; i++) begin
          @(posedge clk);
          if (i > limit) fail_now("drain did not start");
        end
      end
    endcase

    @(negedge hclk);
    fork
      begin
        u_ahb.clear();
        u_ahb.poll_after(STATUS, LOST, LOST, 40);
        u_ahb.run();
      end
      begin
        @(posedge hclk);
        #(offset);
        core_reset_assert();
      end
    join

    foreach (u_ahb.poll_data[i]) begin
      value = u_ahb.poll_data[i];
      if (u_ahb.poll_error[i]) begin
        error($sformatf("STATUS read %0d got ERROR, rst_n %.2f ns after an hclk edge in the %s", i,
                        offset - HCLK_PERIOD, phase_name(phase)));
      end else if (!(value & BUSY) && !(value & (DONE | LOST))) begin
        error($sformatf("STATUS read %0d = %h, BUSY 0 without DONE or LOST, rst_n %.2f ns after an hclk edge in the %s",
                        i, value, offset - HCLK_PERIOD, phase_name(phase)));
      end
    end
    last = u_ahb.poll_data.size() - 1;
    if (!(u_ahb.poll_data[last] & LOST)) begin
      error($sformatf("no LOST in %0d STATUS reads after rst_n in the %s", last + 1, phase_name(phase)));
    end

    repeat (20) @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    wait_status(CORE_RESET | BUSY, 32'h0, 20, "the core back from reset");
    expect_reg(STATUS, LOST);
    write_reg(STATUS, LOST);
  endtask

  // rst_n in 1 ns steps over two hclk periods, so against both edges of a STATUS read. The
  // offsets here and in the read sweeps end in .25 ns so that rst_n never falls on an hclk edge.
  task automatic core_reset_status();
    int tries;

    tries = 0;
    short_job_setup();
    for (int phase = 0; phase < 3; phase++) begin
      for (int step = 0; step < 27; step++) begin
        status_try(phase, HCLK_PERIOD + 0.25 + real'(step));
        tries++;
      end
    end
    expect_reg(STATUS, 32'h0);
    u_sink.compare = 1'b1;
    $display("STATUS read back to back against %0d core resets in capture, sweep and drain", tries);
  endtask

  // Reads addr with its address phase driven just after an hclk edge and asserts rst_n offset
  // after the next edge, which ends the address phase. The read must end with ERROR or return
  // stored. The core reset is released once CORE_RESET has been seen.
  task automatic reset_during_read(input logic [12:0] addr, input logic [31:0] stored, input real offset,
                                   inout int refused);
    logic [31:0] data;

    watchdog_set(100000.0);
    @(posedge hclk);
    #(DRIVE_DELAY);
    fork
      begin
        u_ahb.clear();
        u_ahb.add_read(addr);
        u_ahb.run(1'b1);
      end
      begin
        #(HCLK_PERIOD - DRIVE_DELAY + offset);
        core_reset_assert();
      end
    join
    if (u_ahb.rsp_error[0]) begin
      refused++;
    end else if (u_ahb.rsp_data[0] !== stored) begin
      error($sformatf("read %h met by rst_n %.2f ns after its address phase = %h with OKAY, expected %h or ERROR",
                      addr, offset, u_ahb.rsp_data[0], stored));
    end
    expect_response(0, u_ahb.rsp_error[0], $sformatf("read %h met by rst_n", addr));

    wait_status(CORE_RESET, CORE_RESET, 10, "CORE_RESET");
    read_reg(MER_SIGNAL, data, 1'b1);
    repeat (10) @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    wait_status(CORE_RESET | BUSY, 32'h0, 20, "the core back from reset");
    expect_reg(STATUS, 32'h0);
  endtask

  // A window word swept in 1 ns steps over its whole read, then the result registers after
  // a finished job, 1 ns apart and taking the three registers in turn.
  task automatic core_reset_reads();
    int tap;
    int tries;
    int refused;
    int waits;
    int index;
    logic [12:0] addr;
    logic [31:0] stored;
    real span;

    run_job("ideal");
    tap = 2;
    while (tap < 23 && snapshot_words[tap][31:0] == 32'h0) tap++;
    stored = snapshot_words[tap][31:0];
    if (stored == 32'h0) fail_now("snapshot 0 of ideal holds no non-zero tap");
    addr = window_addr(0, tap);
    u_ahb.clear();
    u_ahb.add_read(addr);
    u_ahb.run();
    expect_read(0, stored, 32'hFFFF_FFFF, "window word before the core resets");
    waits = u_ahb.rsp_waits[0];
    span = real'(waits + 4) * HCLK_PERIOD;
    tries = 0;
    refused = 0;
    for (real offset = -11.75; offset < span; offset += 1.0) begin
      reset_during_read(addr, stored, offset, refused);
      expect_reg(addr, stored);
      tries++;
    end
    $display("window read of snapshot 0 tap %0d (%0d wait states) met by rst_n at %0d offsets up to %.2f ns: %0d ERROR",
             tap, waits, tries, span, refused);

    tries = 0;
    refused = 0;
    for (real offset = -11.75; offset < 5.0 * HCLK_PERIOD; offset += 1.0) begin
      index = tries % 3;
      run_job("len1");
      if (result_words[index][31:0] == 32'h0) fail_now($sformatf("len1 gives a zero %s", result_name(index)));
      reset_during_read(RESULT_ADDR[index], result_words[index][31:0], offset, refused);
      tries++;
    end
    $display("result reads met by rst_n at %0d offsets: %0d ERROR", tries, refused);
  endtask

  task automatic test_core_reset();
    int limit;

    // during capture, cutting a window read
    prepare_job("len101", 1'b1);
    start_job();
    for (int i = 0; u_source.sent < 60; i++) begin
      @(posedge clk);
      if (i > 5000) fail_now("capture did not start");
    end
    core_reset_pulse(1'b1, 1'b1);
    clear_lost();

    // right after the last sample, as the capture hands over to the sweeps
    prepare_job("len101", 1'b1);
    start_job();
    wait (u_source.done);
    core_reset_pulse(1'b1, 1'b0);
    clear_lost();

    // during the sweeps
    prepare_job("len101", 1'b1);
    start_job();
    for (int i = 0; !capture_done; i++) begin
      @(posedge clk);
      if (i > 5000) fail_now("capture did not end");
    end
    repeat (symbols * slot_cycles * sweeps / 2) @(posedge clk);
    core_reset_pulse(1'b1, 1'b0);
    clear_lost();

    // during the drain
    prepare_job("len101", 1'b1);
    start_job();
    limit = job_limit_hclk() * 2;
    for (int i = 0; u_sink.received < 40; i++) begin
      @(posedge clk);
      if (i > limit) fail_now("drain did not start");
    end
    core_reset_pulse(1'b1, 1'b0);
    clear_lost();

    // while idle, then START in the first transfer that sees CORE_RESET low
    prepare_job("len101", 1'b1);
    core_reset_pulse(1'b0, 1'b0);
    u_sink.arm(symbols);
    start_job();
    finish_job();

    // rst_n swept against STATUS reads and against window and result reads
    core_reset_status();
    core_reset_reads();
  endtask

  // AHB RESET
  // hresetn changes just after an hclk edge, as the fabric drives it.
  task automatic ahb_reset_assert();
    @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b0;
    irq_enable_shadow = 1'b0;
    done_shadow = 1'b0;
  endtask

  task automatic ahb_reset_release();
    repeat (4) @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b1;
  endtask

  // hresetn while idle, a transfer at the first edge after the release, and no job after it.
  task automatic idle_ahb_reset(input int first_access);
    load_case("len1");
    u_source.arm(2);
    ahb_reset_assert();
    ahb_reset_release();
    u_ahb.clear();
    case (first_access)
      0: begin
        u_ahb.add_read(STATUS);
        u_ahb.add_write(CTRL, IRQ_EN);
        u_ahb.add_read(CTRL);
      end
      1: begin
        u_ahb.add_write(CTRL, START);
        u_ahb.add_read(CTRL);
      end
      default: begin
        u_ahb.add_write(JOB_LENGTH, 32'h55);
        u_ahb.add_read(JOB_LENGTH);
      end
    endcase
    u_ahb.run(1'b1);
    case (first_access)
      0: begin
        expect_read(0, BUSY, 32'hFFFF_FFFF, "STATUS at the first edges after hresetn");
        expect_response(1, 1'b0, "CTRL write after hresetn");
        expect_read(2, IRQ_EN, 32'hFFFF_FFFF, "CTRL read back after hresetn");
      end
      1: begin
        expect_response(0, 1'b1, "START at the first edges after hresetn");
        expect_read(1, 32'h0, 32'hFFFF_FFFF, "CTRL after a refused START");
      end
      default: begin
        expect_response(0, 1'b1, "JOB_LENGTH write at the first edge after hresetn");
        expect_read(1, 32'h0, 32'hFFFF_FFFF, "JOB_LENGTH after a refused write");
      end
    endcase

    wait_status(32'hF, 32'h0, 20, "idle after hresetn");
    write_reg(CTRL, 32'h0);
    for (int i = 0; i < 5; i++) begin
      expect_reg(JOB_ADDR[i], JOB_RESET[i]);
    end
    repeat (250) @(posedge clk);
    if (u_source.sent != 0) error("a sample was taken after hresetn while idle");
    u_source.stop();
  endtask

  // hresetn in steps of an eighth of a clk period, from about one period before the copy edge
  // to two periods after the start check. The request rises at the edge that ends the CTRL wait
  // state, and the copy is made three clk edges later (two synchronizer flops, then job
  // control). The link reset clears the request at the second clk edge after hresetn, so the
  // request must be withdrawn when hresetn falls before the clk edge after the copy, and the
  // job must run when it falls after that edge.
  task automatic ahb_reset_start_sweep();
    real offset;
    real request_edge;
    real copy_edge;
    int taken;
    int withdrawn;
    logic [31:0] status;

    taken = 0;
    withdrawn = 0;
    for (int step = 0; step < 48; step++) begin
      offset = (real'(step) + 0.5) * clk_period / 8.0 - clk_period;
      prepare_job("len1", 1'b0);
      u_source.open = 1'b1;
      @(posedge hclk);
      request_edge = $realtime + 2.0 * HCLK_PERIOD;
      #(DRIVE_DELAY);
      fork
        begin
          u_ahb.clear();
          u_ahb.add_write(CTRL, START);
          u_ahb.run(1'b1);
        end
        begin
          #(request_edge - $realtime);
          @(posedge clk);
          if ($realtime == request_edge) @(posedge clk);
          copy_edge = $realtime + 2.0 * clk_period;
          #(copy_edge + offset - $realtime);
          hresetn = 1'b0;
          irq_enable_shadow = 1'b0;
          done_shadow = 1'b0;
        end
      join
      expect_response(0, 1'b0, "START before hresetn");
      ahb_reset_release();
      repeat (4) @(posedge hclk);
      read_reg(STATUS, status);

      if ((status & BUSY) != 0 && offset < clk_period) begin
        error($sformatf("hresetn %.2f ns after the copy edge did not withdraw the start request", offset));
      end
      if ((status & BUSY) == 0 && offset > clk_period) begin
        error($sformatf("hresetn %.2f ns after the copy edge withdrew the start request", offset));
      end

      if (status & BUSY) begin
        taken++;
        finish_job();
      end else begin
        withdrawn++;
        if (status !== 32'h0) error($sformatf("STATUS = %h after hresetn withdrew the start request", status));
        for (int i = 0; i < 300; i++) begin
          @(negedge clk);
          if (samp_ready) begin
            error($sformatf("samp_ready high after hresetn %.2f ns from the copy edge withdrew the start", offset));
            break;
          end
        end
        if (u_source.sent != 0) error("a sample was taken after the START was withdrawn");
        expect_reg(STATUS, 32'h0);
        u_source.stop();
        u_sink.stop();
      end
    end
    $display("hresetn around the start check: %0d jobs taken, %0d requests withdrawn", taken, withdrawn);
  endtask

  task automatic test_ahb_reset();
    bit accepted;
    int delays;
    int accesses;

    // in mid-job, then accesses from the first hclk cycle after the release
    prepare_job("len101", 1'b1);
    start_job();
    for (int i = 0; !capture_done; i++) begin
      @(posedge clk);
      if (i > 5000) fail_now("capture did not end");
    end
    repeat (symbols * slot_cycles / 2) @(posedge clk);
    ahb_reset_assert();
    ahb_reset_release();
    u_ahb.clear();
    u_ahb.add_write(CTRL, IRQ_EN);
    u_ahb.add_read(CTRL);
    u_ahb.add_read(STATUS);
    u_ahb.add_write(JOB_LENGTH, 32'h7);
    u_ahb.add_write(JOB_MODE, 32'h7);
    for (int i = 0; i < 5; i++) begin
      u_ahb.add_read(JOB_ADDR[i]);
    end
    u_ahb.add_read(ID);
    u_ahb.add_read(MER_SIGNAL);
    u_ahb.add_read(STATUS);
    u_ahb.run(1'b1);
    irq_enable_shadow = 1'b1;
    expect_response(0, 1'b0, "CTRL write in the first cycle after hresetn");
    expect_read(1, IRQ_EN, 32'hFFFF_FFFF, "CTRL read back after hresetn");
    expect_read(2, BUSY, 32'hFFFF_FFFF, "STATUS after hresetn, job running");
    expect_response(3, 1'b1, "JOB_LENGTH write while busy after hresetn");
    expect_response(4, 1'b1, "JOB_MODE write while busy after hresetn");
    for (int i = 0; i < 5; i++) begin
      expect_read(5 + i, JOB_RESET[i], 32'hFFFF_FFFF, "job register after hresetn");
    end
    expect_read(10, ID_VALUE, 32'hFFFF_FFFF, "ID after hresetn");
    expect_read(11, 32'h0, 32'hFFFF_FFFF, "MER_SIGNAL after hresetn");
    expect_read(12, BUSY, 32'hFFFF_FFFF, "STATUS after hresetn, job still running");
    finish_job();

    // while idle
    accesses = 3;
    for (int i = 0; i < accesses; i++) begin
      idle_ahb_reset(i);
    end

    // right after START: the request is withdrawn, or the job completes
    delays = 4;
    for (int delay = 0; delay < delays; delay++) begin
      prepare_job("len101", 1'b0);
      u_source.open = 1'b1;
      write_reg(CTRL, START);
      if (delay > 0) begin
        repeat (delay) @(posedge hclk);
        #(DRIVE_DELAY);
      end
      hresetn = 1'b0;
      ahb_reset_release();
      accepted = 1'b0;
      for (int i = 0; i < 400; i++) begin
        @(posedge clk);
        if (u_source.sent != 0) begin
          accepted = 1'b1;
          break;
        end
      end
      if (accepted) begin
        $display("hresetn %0d cycles after START: the core had taken the job", delay);
        finish_job();
      end else begin
        $display("hresetn %0d cycles after START: the request was withdrawn", delay);
        u_source.open = 1'b0;
        wait_status(32'hF, 32'h0, 20, "idle after the withdrawn START");
        repeat (100) @(posedge clk);
        if (u_sink.received != 0) error("a soft decision left after the START was withdrawn");
        u_source.stop();
        u_sink.stop();
      end
    end

    // hresetn swept around the copy and the start check
    ahb_reset_start_sweep();
  endtask

  // MAIN
  initial begin
    rst_n = 1'b0;
    hresetn = 1'b0;
    check = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'h0;
    errors = 0;
    lanes = 1;
    slot_cycles = 60;
    irq_enable_shadow = 1'b0;
    done_shadow = 1'b0;
    for (int i = 0; i < 32; i++) begin
      known[i] = 1'b0;
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "none";
    end
    case_dir = "tests/cases";

    reset_both();
    check_reset_values();

    case (test)
      "workload": test_workload();
      "qam256", "echo16", "echo64", "saturate", "freqoffset": run_job(test);
      "ideal": test_ideal();
      "lengths": begin
        run_job("len2048");
        run_job("len1");
        run_job("len101");
      end
      "stalls": begin
        u_source.gaps = 1'b1;
        u_sink.stalls = 1'b1;
        prepare_job("len101", 1'b1);
        start_job();
        finish_job();
      end
      "ahb": test_ahb();
      "core_reset": test_core_reset();
      "ahb_reset": test_ahb_reset();
      default: fail_now("unknown +test");
    endcase

    repeat (20) @(posedge hclk);
    if (total_errors() != 0) begin
      fail_now($sformatf("%0d errors", total_errors()));
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
