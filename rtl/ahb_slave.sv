module ahb_slave (
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [23:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  input  logic         p_rst_h,
  output logic [7:0]   slice_select,
  output logic         slice_write,
  output logic [4:0]   slice_index,
  output logic [23:0]  slice_wdata,
  input  logic [255:0] slice_rdata,
  output logic         prescale_write,
  output logic         train_write,
  input  logic [19:0]  prescale,
  input  logic         fast_train,
  input  logic [7:0]   irq_status
);

  localparam logic [31:0] ID_VALUE = 32'h42525A01;

  logic        accept;
  logic        addr_valid;
  logic [11:0] addr;
  logic        addr_write;
  logic [2:0]  addr_size;

  logic [4:0]  offset;
  logic [3:0]  tile_field;
  logic [2:0]  tile;
  logic        global_hit;
  logic        tile_hit;
  logic        tile_register;
  logic        status_register;
  logic        error;

  logic        error_second;
  logic [2:0]  read_pipe;
  logic [2:0]  global_read_pipe;
  logic [1:0]  global_index;
  logic [31:0] global_value;
  logic [31:0] slice_value;

  // address phase
  assign accept = ahb_hsel && ahb_hready && ahb_htrans[1] && ahb_hreadyout;

  always_ff @(posedge hclk) begin
    if (accept) begin
      addr <= ahb_haddr;
      addr_write <= ahb_hwrite;
      addr_size <= ahb_hsize;
    end
  end

  // decode
  assign offset = addr[6:2];
  assign tile_field = addr[10:7];
  assign tile = 3'(tile_field - 4'd2);
  assign global_hit = addr[11:4] == 8'h00;
  assign tile_hit = !addr[11] && tile_field >= 4'd2 && tile_field <= 4'd9;
  assign tile_register = offset <= 5'd2 || offset[4];
  assign status_register = offset == 5'd2 || (offset[4] && offset[1:0] == 2'd1);

  always_comb begin
    error = 1'b0;
    if (addr_size != 3'b010)
      error = 1'b1;
    if (addr[1:0] != 2'b00)
      error = 1'b1;
    if (!global_hit && !(tile_hit && tile_register))
      error = 1'b1;
    if (tile_hit && status_register && !addr_write && p_rst_h)
      error = 1'b1;
  end

  // response
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      addr_valid <= 1'b0;
      error_second <= 1'b0;
      read_pipe <= 3'b000;
      global_read_pipe <= 3'b000;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      addr_valid <= accept;
      error_second <= addr_valid && error;
      read_pipe <= {read_pipe[1:0], addr_valid && !error && !addr_write};
      global_read_pipe <= {global_read_pipe[1:0], addr_valid && !error && !addr_write && global_hit};
      if (accept) begin
        ahb_hreadyout <= 1'b0;
        ahb_hresp <= 1'b0;
      end else if (addr_valid) begin
        ahb_hreadyout <= !error && addr_write;
        ahb_hresp <= error;
      end else if (error_second) begin
        ahb_hreadyout <= 1'b1;
        ahb_hresp <= 1'b1;
      end else if (read_pipe[2]) begin
        ahb_hreadyout <= 1'b1;
        ahb_hresp <= 1'b0;
      end else if (ahb_hreadyout) begin
        ahb_hresp <= 1'b0;
      end
    end
  end

  // dispatch to slices and global registers
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      slice_select <= 8'h00;
      prescale_write <= 1'b0;
      train_write <= 1'b0;
    end else begin
      slice_select <= (addr_valid && !error && tile_hit) ? 8'(1 << tile) : 8'h00;
      prescale_write <= addr_valid && !error && global_hit && addr_write && offset[1:0] == 2'd1;
      train_write <= addr_valid && !error && global_hit && addr_write && offset[1:0] == 2'd2;
    end
  end

  always_ff @(posedge hclk) begin
    if (addr_valid) begin
      slice_write <= addr_write;
      slice_index <= offset;
      slice_wdata <= ahb_hwdata;
      global_index <= offset[1:0];
    end
  end

  // read return
  always_comb begin
    slice_value = 32'h0;
    for (int t = 0; t < 8; t++)
      slice_value = slice_value | slice_rdata[32*t +: 32];
  end

  always_comb begin
    global_value = 32'h0;
    if (global_read_pipe[2]) begin
      case (global_index)
        2'd0: global_value = ID_VALUE;
        2'd1: global_value = {12'h000, prescale};
        2'd2: global_value = {31'h0, fast_train};
        default: global_value = {24'h000000, irq_status};
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    ahb_hrdata <= slice_value | global_value;
  end

endmodule
