`timescale 1ns/1ps

module ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [12:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hready,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  localparam int  DEPTH = 64;
  localparam int  WAIT_LIMIT = 2000;
  localparam real DRIVE_DELAY = 1.0;   // inputs change this long after the hclk edge

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  // REQUEST LIST
  logic        req_sel   [DEPTH];
  logic        req_write [DEPTH];
  logic [12:0] req_addr  [DEPTH];
  logic [2:0]  req_size  [DEPTH];
  logic [1:0]  req_trans [DEPTH];
  logic [31:0] req_wdata [DEPTH];
  int          count;

  // RESPONSES
  logic        rsp_error [DEPTH];
  logic [31:0] rsp_data  [DEPTH];
  int          rsp_waits [DEPTH];

  // POLLING AFTER THE LIST
  bit          poll_enable;
  logic [12:0] poll_addr;
  logic [31:0] poll_mask;
  logic [31:0] poll_value;
  int          poll_limit;
  logic [31:0] poll_data[$];
  logic        poll_error[$];
  bit          poll_matched;

  bit run_request;
  bit run_now;
  bit idle_check;     // judge the slave's outputs between transfers
  int errors;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'b010;
    hwdata = '0;
    count = 0;
    errors = 0;
    poll_enable = 1'b0;
    poll_matched = 1'b0;
    idle_check = 1'b0;
  end

  // An idle bus gets ready and OKAY
  always @(negedge hclk) begin
    if (idle_check && hresetn && !run_request && (!hready || hresp)) begin
      $display("ERROR: ahb hreadyout low or hresp high with the bus idle");
      errors++;
    end
  end

  task automatic clear();
    count = 0;
    poll_enable = 1'b0;
    poll_matched = 1'b0;
    poll_data.delete();
    poll_error.delete();
  endtask

  task automatic add(input logic sel, input logic write, input logic [12:0] addr,
                     input logic [2:0] size, input logic [1:0] trans, input logic [31:0] wdata);
    if (count >= DEPTH) begin
      $display("ERROR: ahb request list full");
      errors++;
      return;
    end
    req_sel[count] = sel;
    req_write[count] = write;
    req_addr[count] = addr;
    req_size[count] = size;
    req_trans[count] = trans;
    req_wdata[count] = wdata;
    count++;
  endtask

  task automatic add_write(input logic [12:0] addr, input logic [31:0] wdata);
    add(1'b1, 1'b1, addr, 3'b010, NONSEQ, wdata);
  endtask

  task automatic add_read(input logic [12:0] addr);
    add(1'b1, 1'b0, addr, 3'b010, NONSEQ, 32'h0);
  endtask

  task automatic add_idle(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      add(1'b0, 1'b0, 13'h0, 3'b010, IDLE, 32'h0);
    end
  endtask

  // Reads addr back to back once the list is done, until (data & mask) == value.
  task automatic poll_after(input logic [12:0] addr, input logic [31:0] mask,
                            input logic [31:0] value, input int limit);
    poll_enable = 1'b1;
    poll_addr = addr;
    poll_mask = mask;
    poll_value = value;
    poll_limit = limit;
  endtask

  // ADDRESS PHASE
  task automatic drive_request(input int index);
    if (index >= 0) begin
      hsel = req_sel[index];
      haddr = req_addr[index];
      htrans = req_trans[index];
      hwrite = req_write[index];
      hsize = req_size[index];
    end else if (index == -2) begin
      hsel = 1'b1;
      haddr = poll_addr;
      htrans = NONSEQ;
      hwrite = 1'b0;
      hsize = 3'b010;
    end else begin
      hsel = 1'b0;
      htrans = IDLE;
      hwrite = 1'b0;
    end
  endtask

  // Index of the next address phase: a list entry, -2 for a poll read, -1 for none.
  function automatic int next_request(input int next, input int polls);
    if (next < count) begin
      return next;
    end
    if (poll_enable && !poll_matched && polls < poll_limit) begin
      return -2;
    end
    return -1;
  endfunction

  // Runs the list, pipelined, with the first address phase driven now when start_now is
  // set (the caller stands just after an hclk edge) or after the next edge otherwise.
  task automatic run(input bit start_now = 1'b0);
    run_now = start_now;
    run_request = 1'b1;
    wait (!run_request);
  endtask

  // TRANSFER ENGINE
  // One process serves every run() call, so the engine is built once and not inlined at
  // each call site. The bus is sampled at the falling edge, where it holds what the next
  // rising edge will take, and driven just after the rising edge. Verilator then has no
  // ordering to choose between the bench and the design at an edge.
  logic        sampled_ready;
  logic        sampled_resp;
  logic [31:0] sampled_data;

  initial begin
    int next;
    int polls;
    int address_index;
    int data_index;
    int waits;
    bit error_first;
    bit quiet_transfer;

    run_request = 1'b0;
    forever begin
      wait (run_request);
      next = 0;
      polls = 0;
      data_index = -1;
      waits = 0;
      error_first = 1'b0;
      if (!run_now) begin
        @(posedge hclk);
        #(DRIVE_DELAY);
      end

      address_index = next_request(next, polls);
      drive_request(address_index);
      if (address_index >= 0) next++;
      if (address_index == -2) polls++;

      forever begin
        @(negedge hclk);
        sampled_ready = hready;
        sampled_resp = hresp;
        sampled_data = hrdata;
        @(posedge hclk);
        #(DRIVE_DELAY);
        if (sampled_ready) begin
          // data phase ends
          if (data_index != -1) begin
            if (sampled_resp && !error_first) begin
              $display("ERROR: ahb ERROR response without its first cycle, addr %h", haddr_of(data_index));
              errors++;
            end
            if (!sampled_resp && error_first) begin
              $display("ERROR: ahb ERROR response cut to one cycle, addr %h", haddr_of(data_index));
              errors++;
            end
            quiet_transfer = data_index >= 0 && req_sel[data_index] && !req_trans[data_index][1];
            if (quiet_transfer && (sampled_resp || waits != 0)) begin
              $display("ERROR: ahb IDLE or BUSY transfer got a wait state or ERROR");
              errors++;
            end
            if (data_index >= 0) begin
              rsp_error[data_index] = sampled_resp;
              rsp_data[data_index] = sampled_data;
              rsp_waits[data_index] = waits;
            end else begin
              poll_data.push_back(sampled_data);
              poll_error.push_back(sampled_resp);
              if (sampled_resp) begin
                poll_matched = 1'b1;
              end else if ((sampled_data & poll_mask) == poll_value) begin
                poll_matched = 1'b1;
              end
            end
          end

          // address phase moves to data phase
          data_index = address_index;
          if (data_index >= 0 && req_write[data_index]) begin
            hwdata = req_wdata[data_index];
          end else begin
            hwdata = 32'hA5C3_0F96;
          end
          waits = 0;
          error_first = 1'b0;

          address_index = next_request(next, polls);
          drive_request(address_index);
          if (address_index >= 0) next++;
          if (address_index == -2) polls++;
          if (data_index == -1 && address_index == -1) begin
            break;
          end
        end else begin
          if (data_index == -1) begin
            $display("ERROR: ahb hreadyout low with no transfer in its data phase");
            errors++;
          end
          if (error_first) begin
            $display("ERROR: ahb ERROR response longer than two cycles");
            errors++;
          end
          error_first = sampled_resp;
          waits++;
          if (waits > WAIT_LIMIT) begin
            errors++;
            $display("BENCH FAIL ahb transfer hung for %0d hclk cycles, addr %h", waits, haddr_of(data_index));
            $finish;
          end
        end
      end
      run_request = 1'b0;
    end
  end

  function automatic logic [12:0] haddr_of(input int index);
    if (index >= 0) begin
      return req_addr[index];
    end
    return poll_addr;
  endfunction

endmodule
