module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] mem [128];

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

  // Collision check. A read that the macro takes at the same instant as a
  // write to the same row returns undefined data, so it fails the run. The
  // check starts once both ports have been seen idle, which the users'
  // resets give; before that the pins carry whatever state a run starts in.
  // A scan shift test turns it off with +no_collision_check, because
  // shifting feeds the enables and addresses from the chains.
  logic       checked;
  logic       armed = 1'b0;
  logic       write_seen = 1'b0;
  logic       read_seen = 1'b0;
  time        write_time;
  time        read_time;
  logic [6:0] write_row;
  logic [6:0] read_row;

  initial checked = !$test$plusargs("no_collision_check");

  always @(wen_in or ren_in) begin
    if (!wen_in && !ren_in) begin
      armed = 1'b1;
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      write_seen = 1'b1;
      write_time = $time;
      write_row = waddr_in;
      collision_on_write: assert (!(checked && armed && read_seen && read_time == $time && read_row == waddr_in))
        else $error("fakeregfile_128x64 %m: row %0d written and read at the same edge", waddr_in);
    end
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      read_seen = 1'b1;
      read_time = $time;
      read_row = raddr_in;
      collision_on_read: assert (!(checked && armed && write_seen && write_time == $time && write_row == raddr_in))
        else $error("fakeregfile_128x64 %m: row %0d read and written at the same edge", raddr_in);
    end
  end

endmodule
