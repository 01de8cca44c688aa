// 1R1W model of the 128x64 register file, with the Liberty's pins
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [0:127];
  logic [63:0] read_word;

  // read: X when disabled or when the same address is written
  always_ff @(posedge rclk) begin
    if (!ren_in)
      read_word <= 'x;
    else if (wen_in && waddr_in == raddr_in)
      read_word <= 'x;
    else
      read_word <= mem[raddr_in];
  end

  // bit-masked write
  always_ff @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // planted fault for BIST tests
  // +stuck=SLICE,MACRO,ADDRESS,BIT,VALUE picks one macro of the block by its
  // instance path, with macros numbered as in BIST_FAIL. A read of that word
  // returns VALUE in that bit, as a stuck cell would. Without the option the
  // model has no fault.
  bit   planted = 1'b0;
  int   stuck_address;
  int   stuck_bit;
  logic stuck_value;
  logic read_hit;

  function automatic bit path_has(input string path, input string part);
    for (int i = 0; i + part.len() <= path.len(); i++)
      if (path.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    string plant;
    int slice;
    int macro;
    int value;
    string macro_name;
    if ($value$plusargs("stuck=%s", plant)
        && $sscanf(plant, "%d,%d,%d,%d,%d", slice, macro, stuck_address, stuck_bit, value) == 5
        && macro >= 0 && macro < 3) begin
      case (macro)
        0: macro_name = "u_tag_store";
        1: macro_name = "u_entry_table";
        default: macro_name = "u_bucket_table";
      endcase
      planted = path_has($sformatf("%m"), $sformatf("g_slice[%0d]", slice))
                && path_has($sformatf("%m"), macro_name);
      stuck_value = value[0];
      if (planted)
        $display("stuck-at-%0d planted at bit %0d of address %0d in %m", stuck_value, stuck_bit, stuck_address);
    end
  end

  always_ff @(posedge rclk)
    read_hit <= planted && ren_in && raddr_in == 7'(stuck_address);

  always_comb begin
    rdata_out = read_word;
    if (read_hit)
      rdata_out[stuck_bit] = stuck_value;
  end

endmodule
