`timescale 1ns/1ps

module ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  localparam int DEPTH = 256;

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  // transfer list, filled by the caller before execute()
  logic [1:0]  list_trans [DEPTH];
  logic        list_sel   [DEPTH];
  logic        list_write [DEPTH];
  logic [11:0] list_addr  [DEPTH];
  logic [2:0]  list_size  [DEPTH];
  logic [31:0] list_wdata [DEPTH];

  // outcome of each transfer
  logic [31:0] list_rdata [DEPTH];
  logic        list_error [DEPTH];
  int          list_waits [DEPTH];

  // the slave that owns the data phase drives hready; a deselected
  // data phase goes to a default slave that always answers at once
  logic data_sel;
  assign hready = data_sel ? hreadyout : 1'b1;

  always @(posedge hclk) begin
    if (!hresetn)
      data_sel <= 1'b0;
    else if (hready)
      data_sel <= hsel;
  end

  // protocol monitor
  int   errors;
  int   wait_run;
  logic error_first;
  logic data_active;
  logic data_idle;
  logic data_write;
  logic reset_seen;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'b010;
    hwdata = '0;
    data_sel = 1'b0;
    errors = 0;
    wait_run = 0;
    error_first = 1'b0;
    data_active = 1'b0;
    data_idle = 1'b0;
    data_write = 1'b0;
    reset_seen = 1'b0;
  end

  task automatic report(input string text);
    errors++;
    $display("BENCH FAIL ahb t=%0t %s", $time, text);
  endtask

  // hresetn acts on the slave at an edge, so its outputs are judged from the
  // second edge of the reset on
  always @(posedge hclk) begin
    reset_seen <= !hresetn;
    if (!hresetn) begin
      if (reset_seen && (!hreadyout || hresp))
        report($sformatf("hreadyout=%0b hresp=%0b while hresetn is low", hreadyout, hresp));
      wait_run <= 0;
      error_first <= 1'b0;
      data_active <= 1'b0;
      data_idle <= 1'b0;
    end else begin
      if (data_active) begin
        if (data_idle && (!hreadyout || hresp))
          report($sformatf("IDLE or BUSY transfer got hreadyout=%0b hresp=%0b", hreadyout, hresp));
        if (error_first && !(hresp && hreadyout))
          report($sformatf("ERROR second cycle has hreadyout=%0b hresp=%0b", hreadyout, hresp));
        if (!error_first && hresp && hreadyout)
          report("one-cycle ERROR response");
        if (!hreadyout && !hresp && wait_run + 1 > 8)
          report("more than 8 wait states");
        if (!data_idle && hreadyout && !hresp && data_write && wait_run != 1)
          report($sformatf("write took %0d wait states, expected 1", wait_run));
        if (!data_idle && hreadyout && !hresp && !data_write && wait_run != 4)
          report($sformatf("read took %0d wait states, expected 4", wait_run));
        if (!data_idle && hresp && !hreadyout && !error_first && wait_run != 1)
          report($sformatf("ERROR after %0d wait states, expected 1", wait_run));
      end
      error_first <= data_active && hresp && !hreadyout;
      wait_run <= (data_active && !hreadyout && !hresp) ? wait_run + 1 : 0;
      if (hready) begin
        data_active <= hsel;
        data_idle <= hsel && !htrans[1];
        data_write <= hwrite;
      end
    end
  end

  // outputs change just after the rising edge and the slave is sampled at the
  // falling edge, so the order in which the simulator resumes processes at an
  // edge cannot matter
  task automatic run(input int count, input bit now = 1'b0);
    int address_index;
    int data_index;
    bit data_busy;
    logic ready;
    logic [31:0] rdata;
    logic resp;
    address_index = 0;
    data_index = 0;
    data_busy = 1'b0;
    // with now set the caller is just past a rising edge, and the first
    // address phase starts at once
    if (!now) begin
      @(posedge hclk);
      #0.1;
    end
    drive_address(0, count);
    while (address_index < count || data_busy) begin
      @(negedge hclk);
      ready = hready;
      rdata = hrdata;
      resp = hresp;
      @(posedge hclk);
      #0.1;
      if (ready) begin
        if (data_busy) begin
          list_rdata[data_index] = rdata;
          list_error[data_index] = resp;
        end
        data_busy = 1'b0;
        if (address_index < count) begin
          data_index = address_index;
          data_busy = 1'b1;
          list_waits[data_index] = 0;
          list_error[data_index] = 1'b0;
          list_rdata[data_index] = '0;
          hwdata = list_wdata[data_index];
          address_index++;
          drive_address(address_index, count);
        end
      end else if (data_busy && !resp) begin
        list_waits[data_index]++;
      end
    end
  endtask

  task automatic drive_address(input int index, input int count);
    if (index < count) begin
      hsel = list_sel[index];
      haddr = list_addr[index];
      htrans = list_trans[index];
      hwrite = list_write[index];
      hsize = list_size[index];
    end else begin
      hsel = 1'b0;
      htrans = IDLE;
      hwrite = 1'b0;
    end
  endtask

  function automatic void set(input int index, input logic [1:0] trans, input logic write,
                             input logic [11:0] addr, input logic [31:0] data = '0,
                             input logic [2:0] size = 3'b010, input logic sel = 1'b1);
    list_trans[index] = trans;
    list_sel[index] = sel;
    list_write[index] = write;
    list_addr[index] = addr;
    list_size[index] = size;
    list_wdata[index] = data;
  endfunction

  // callers hand their list to one process that owns the bus, so the
  // transfer sequencing is not copied into every caller
  bit request;
  int request_count;
  bit request_now;

  initial begin
    request = 1'b0;
    request_count = 0;
    request_now = 1'b0;
    forever begin
      wait (request);
      run(request_count, request_now);
      request = 1'b0;
    end
  end

  task automatic execute(input int count, input bit now = 1'b0);
    request_count = count;
    request_now = now;
    request = 1'b1;
    wait (!request);
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data,
                       output logic error, input logic [2:0] size = 3'b010);
    set(0, NONSEQ, 1'b1, addr, data, size);
    execute(1);
    error = list_error[0];
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data,
                      output logic error, input logic [2:0] size = 3'b010);
    set(0, NONSEQ, 1'b0, addr, '0, size);
    execute(1);
    data = list_rdata[0];
    error = list_error[0];
  endtask

endmodule
