// One vote bank: a 512x32 two-port macro with a read-add-write pipeline.
// An update reads its word on port A, adds its weight to the registered read
// data (rd_q) or to a newer result still in flight, saturates at 2^32 - 1 and
// writes the sum from wr_q on port B, four cycles after it was presented.
// The peak engine reads on port A and clears through the same write register.
module erne_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        upd_valid,
  input  logic [8:0]  upd_word,
  input  logic [9:0]  upd_weight,

  input  logic        rd_en,
  input  logic [8:0]  rd_word,
  output logic [31:0] rd_data,

  input  logic        clear_en,
  input  logic [8:0]  clear_word,

  output logic        idle
);

  logic gated_clk;
  logic clock_enable;

  logic        read_enable;
  logic [8:0]  read_address;
  logic [31:0] macro_data;
  logic        read_pending;

  logic        access_valid;
  logic [8:0]  access_word;
  logic [9:0]  access_weight;
  logic        hit_add;
  logic        hit_write;
  logic        hit_forward1;

  logic        add_valid;
  logic [8:0]  add_word;
  logic [9:0]  add_weight;
  logic        select_write;
  logic        select_forward1;
  logic        select_forward2;
  logic        select_memory;
  logic [31:0] rd_q;
  logic [31:0] operand;
  logic [32:0] sum;
  logic [31:0] saturated;

  logic        write_valid;
  logic [8:0]  write_word;
  logic [31:0] wr_q;
  logic        forward1_valid;
  logic [8:0]  forward1_word;
  logic [31:0] forward1_q;
  logic        forward2_valid;
  logic [31:0] forward2_q;

  // Clock gate
  assign clock_enable = upd_valid
                     || rd_en
                     || clear_en
                     || read_pending
                     || access_valid
                     || add_valid
                     || write_valid
                     || forward1_valid
                     || forward2_valid;

  erne_clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .scan_en(scan_en),
    .gated_clk(gated_clk)
  );

  // Read issue
  assign read_enable = upd_valid || rd_en;
  assign read_address = rd_en ? rd_word : upd_word;

  // The macro stays on the free-running clock so that its clock pin can be
  // placed early in the tree. Its enables come from flops on the gated clock
  // or from other units, and are low whenever the gate is closed.
  erne_sram_2p_512x32 u_sram (
    .clk(clk),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(macro_data),
    .write_enable(write_valid),
    .write_address(write_word),
    .write_data(wr_q)
  );

  // Macro access stage and forward decision
  assign hit_add = add_valid && add_word == access_word;
  assign hit_write = write_valid && write_word == access_word;
  assign hit_forward1 = forward1_valid && forward1_word == access_word;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      access_valid <= 1'b0;
      add_valid <= 1'b0;
      select_write <= 1'b0;
      select_forward1 <= 1'b0;
      select_forward2 <= 1'b0;
      select_memory <= 1'b0;
    end else begin
      read_pending <= rd_en;
      access_valid <= upd_valid;
      add_valid <= access_valid;
      select_write <= access_valid && hit_add;
      select_forward1 <= access_valid && !hit_add && hit_write;
      select_forward2 <= access_valid && !hit_add && !hit_write && hit_forward1;
      select_memory <= !(access_valid && (hit_add || hit_write || hit_forward1));
    end
  end

  always_ff @(posedge gated_clk) begin
    access_word <= upd_word;
    access_weight <= upd_weight;
    add_word <= access_word;
    add_weight <= access_weight;
  end

  // Read data register, the only load on the macro's read-data pins
  always_ff @(posedge gated_clk) begin
    rd_q <= macro_data;
  end

  assign rd_data = rd_q;

  // Add stage. The newest in-flight result wins: wr_q holds the previous
  // update, forward1_q the one before, and forward2_q the one written in the
  // same cycle as this update's read, whose read data the macro leaves undefined.
  assign operand = ({32{select_write}} & wr_q)
                 | ({32{select_forward1}} & forward1_q)
                 | ({32{select_forward2}} & forward2_q)
                 | ({32{select_memory}} & rd_q);
  assign sum = {1'b0, operand} + {23'd0, add_weight};
  assign saturated = sum[32] ? 32'hFFFF_FFFF : sum[31:0];

  // Write register and forwarding history
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      forward1_valid <= 1'b0;
      forward2_valid <= 1'b0;
    end else begin
      write_valid <= add_valid || clear_en;
      forward1_valid <= write_valid;
      forward2_valid <= forward1_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    wr_q <= clear_en ? 32'd0 : saturated;
    write_word <= clear_en ? clear_word : add_word;
    forward1_q <= wr_q;
    forward1_word <= write_word;
    forward2_q <= forward1_q;
  end

  assign idle = !(access_valid || add_valid || write_valid);

endmodule
