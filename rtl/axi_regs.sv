module axi_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [11:2] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [23:0] s_axi_wdata,
  input  logic [2:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:2] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        cfg_irq,

  output logic        video_en,
  output logic        scramble_en,
  output logic        steer_en,
  output logic        island_en,
  output logic        mute_en,
  output logic [12:1] h_active,
  output logic [11:1] h_front,
  output logic [11:1] h_sync,
  output logic [11:1] h_back,
  output logic [11:0] v_active,
  output logic [11:0] v_front,
  output logic [11:0] v_sync,
  output logic [11:0] v_back,
  output logic [23:0] nominal_word,
  output logic [12:0] set_point,
  output logic [3:0]  p_shift,
  output logic [3:0]  i_shift,
  output logic        config_send,
  input  logic        config_busy,

  input  logic        link_up,
  input  logic        pix_up,

  input  logic        link_update,
  input  logic [3:0]  lane_locked,
  input  logic        aligned,
  input  logic [15:0] line_length,
  input  logic [11:0] frame_lines,
  input  logic [15:0] corrected_count,
  input  logic [15:0] uncorrectable_count,
  input  logic [15:0] align_loss_count,
  input  logic [15:0] pkt_error_count,
  input  logic [15:0] island_drop_count,
  input  logic [15:0] overflow_count,
  input  logic [15:0] hdr_error_count,
  input  logic [6:0]  link_changed,

  input  logic        pix_update,
  input  logic        muted,
  input  logic        raster_running,
  input  logic        pll_locked,
  input  logic        pll_lock_now,
  input  logic        tmds_ready,
  input  logic [23:0] pll_word,
  input  logic [12:0] fill,
  input  logic [15:1] underrun_count,
  input  logic [15:0] realign_count,
  input  logic [15:0] skipped_count,
  input  logic [15:0] late_island_count,
  input  logic [3:0]  pix_changed
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // word addresses
  localparam logic [9:0] ADDR_ID            = 10'h000;
  localparam logic [9:0] ADDR_CONTROL       = 10'h001;
  localparam logic [9:0] ADDR_STATUS        = 10'h002;
  localparam logic [9:0] ADDR_IRQ_STATUS    = 10'h003;
  localparam logic [9:0] ADDR_IRQ_ENABLE    = 10'h004;
  localparam logic [9:0] ADDR_H_ACTIVE      = 10'h008;
  localparam logic [9:0] ADDR_H_FRONT       = 10'h009;
  localparam logic [9:0] ADDR_H_SYNC        = 10'h00A;
  localparam logic [9:0] ADDR_H_BACK        = 10'h00B;
  localparam logic [9:0] ADDR_V_ACTIVE      = 10'h00C;
  localparam logic [9:0] ADDR_V_FRONT       = 10'h00D;
  localparam logic [9:0] ADDR_V_SYNC        = 10'h00E;
  localparam logic [9:0] ADDR_V_BACK        = 10'h00F;
  localparam logic [9:0] ADDR_NOMINAL_WORD  = 10'h010;
  localparam logic [9:0] ADDR_SET_POINT     = 10'h011;
  localparam logic [9:0] ADDR_STEER_GAIN    = 10'h012;
  localparam logic [9:0] ADDR_PLL_WORD      = 10'h014;
  localparam logic [9:0] ADDR_FILL          = 10'h015;
  localparam logic [9:0] ADDR_LINE_LENGTH   = 10'h016;
  localparam logic [9:0] ADDR_FRAME_LINES   = 10'h017;
  localparam logic [9:0] ADDR_CORRECTED     = 10'h020;
  localparam logic [9:0] ADDR_UNCORRECTABLE = 10'h021;
  localparam logic [9:0] ADDR_ALIGN_LOSS    = 10'h022;
  localparam logic [9:0] ADDR_PKT_ERROR     = 10'h023;
  localparam logic [9:0] ADDR_ISLAND_DROP   = 10'h024;
  localparam logic [9:0] ADDR_OVERFLOW      = 10'h025;
  localparam logic [9:0] ADDR_UNDERRUN      = 10'h026;
  localparam logic [9:0] ADDR_REALIGN       = 10'h027;
  localparam logic [9:0] ADDR_SKIPPED       = 10'h028;
  localparam logic [9:0] ADDR_LATE_ISLAND   = 10'h029;
  localparam logic [9:0] ADDR_HDR_ERROR     = 10'h02A;

  localparam logic [31:0] BLOCK_ID = 32'h5746_5443;

  localparam logic [4:0]  CONTROL_RESET  = 5'h0D;
  localparam logic [12:0] H_ACTIVE_RESET = 13'd3840;
  localparam logic [11:0] H_FRONT_RESET  = 12'd176;
  localparam logic [11:0] H_SYNC_RESET   = 12'd88;
  localparam logic [11:0] H_BACK_RESET   = 12'd296;
  localparam logic [11:0] V_ACTIVE_RESET = 12'd2160;
  localparam logic [11:0] V_FRONT_RESET  = 12'd8;
  localparam logic [11:0] V_SYNC_RESET   = 12'd10;
  localparam logic [11:0] V_BACK_RESET   = 12'd72;
  localparam logic [23:0] NOMINAL_RESET  = 24'h4A4000;
  localparam logic [12:0] SET_POINT_RESET = 13'd4096;
  localparam logic [3:0]  P_SHIFT_RESET  = 4'd4;
  localparam logic [3:0]  I_SHIFT_RESET  = 4'd8;

  logic        aw_ready_q;
  logic        w_ready_q;
  logic        write_go;
  logic        b_valid_q;
  logic        b_decerr_q;
  logic [9:0]  write_addr;
  logic [23:0] write_data;
  logic [2:0]  write_strobe;
  logic        aw_fire;
  logic        w_fire;
  logic        write_open;
  logic        aw_done;
  logic        w_done;

  logic        ar_ready_q;
  logic        read_go;
  logic        r_valid_q;
  logic        r_decerr_q;
  logic        r_id_q;
  logic [23:0] r_data_q;
  logic [9:0]  read_addr;
  logic [23:0] read_value;
  logic        read_mapped;
  logic        write_mapped;

  logic [4:0]  control_q;
  logic [10:0] irq_status_q;
  logic [10:0] irq_enable_q;
  logic [12:1] h_active_q;
  logic [11:1] h_front_q;
  logic [11:1] h_sync_q;
  logic [11:1] h_back_q;
  logic [11:0] v_active_q;
  logic [11:0] v_front_q;
  logic [11:0] v_sync_q;
  logic [11:0] v_back_q;
  logic [23:0] nominal_q;
  logic [12:0] set_point_q;
  logic [3:0]  p_shift_q;
  logic [3:0]  i_shift_q;

  logic [23:0] byte_mask;
  logic [23:0] keep_bits;
  logic [23:0] write_bits;
  logic [10:0] irq_clear;
  logic [10:0] irq_set;
  logic [10:0] irq_status_next;
  logic [10:0] irq_enable_next;
  logic        config_write;

  logic        link_up_q;
  logic        link_reset_ended;
  logic        config_dirty;
  logic        config_taken;
  logic        config_acked;
  logic [9:0]  status_word;

  // PLL lock loss (STATUS bit 10, IRQ_STATUS and IRQ_ENABLE bit 11), added
  // in release 2.1 in metal alone, so these registers stand apart from the
  // eleven-bit interrupt registers above
  logic        pll_lock_prev_q;
  logic        lock_loss_status_q;
  logic        lock_loss_enable_q;
  logic        pll_lock_fall;
  logic        lock_loss_clear;
  logic        lock_loss_status_next;
  logic        lock_loss_enable_next;
  logic        irq_q;

  // write channel
  assign aw_fire    = s_axi_awvalid & aw_ready_q;
  assign w_fire     = s_axi_wvalid & w_ready_q;
  assign write_open = aw_ready_q | w_ready_q;
  assign aw_done    = aw_fire | (write_open & ~aw_ready_q);
  assign w_done     = w_fire | (write_open & ~w_ready_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_ready_q <= 1'b0;
      w_ready_q  <= 1'b0;
      write_go   <= 1'b0;
      b_valid_q  <= 1'b0;
    end else if (write_open) begin
      aw_ready_q <= ~aw_done;
      w_ready_q  <= ~w_done;
      write_go   <= aw_done & w_done;
    end else if (write_go) begin
      write_go  <= 1'b0;
      b_valid_q <= 1'b1;
    end else if (!b_valid_q || s_axi_bready) begin
      // also the first cycle out of reset, when nothing is open
      b_valid_q  <= 1'b0;
      aw_ready_q <= 1'b1;
      w_ready_q  <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_fire) begin
      write_addr <= s_axi_awaddr;
    end
  end

  always_ff @(posedge clk) begin
    if (w_fire) begin
      write_data   <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_decerr_q <= 1'b0;
    end else if (write_go) begin
      b_decerr_q <= ~write_mapped;
    end
  end

  // The reset synchronizer output falls as soon as cfg_rst_n does, while
  // the registers clear only at the next edge, so the outputs that must read
  // 0 in reset are also gated with it. A request offered then is not taken.
  assign s_axi_awready = aw_ready_q & rst_n;
  assign s_axi_wready  = w_ready_q & rst_n;
  assign s_axi_bvalid  = b_valid_q & rst_n;
  assign s_axi_bresp   = b_decerr_q ? RESP_DECERR : RESP_OKAY;

  response_held_b: assert property (@(posedge clk) disable iff (!rst_n)
    b_valid_q && !s_axi_bready |=> b_valid_q && $stable(b_decerr_q));

  // read channel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_ready_q <= 1'b0;
      read_go    <= 1'b0;
      r_valid_q  <= 1'b0;
    end else if (ar_ready_q) begin
      ar_ready_q <= ~s_axi_arvalid;
      read_go    <= s_axi_arvalid;
    end else if (read_go) begin
      read_go   <= 1'b0;
      r_valid_q <= 1'b1;
    end else if (!r_valid_q || s_axi_rready) begin
      r_valid_q  <= 1'b0;
      ar_ready_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_ready_q && s_axi_arvalid) begin
      read_addr <= s_axi_araddr;
    end
  end

  // A read and a write accepted together both act on the same edge, so the
  // read samples the registers before the write lands. Only ID has bits
  // above 23, so its top byte is rebuilt from a flag.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_data_q   <= '0;
      r_id_q     <= 1'b0;
      r_decerr_q <= 1'b0;
    end else if (read_go) begin
      r_data_q   <= read_value;
      r_id_q     <= read_addr == ADDR_ID;
      r_decerr_q <= ~read_mapped;
    end
  end

  assign s_axi_arready = ar_ready_q & rst_n;
  assign s_axi_rvalid  = r_valid_q & rst_n;
  assign s_axi_rdata   = {r_id_q ? BLOCK_ID[31:24] : 8'h00, r_data_q};
  assign s_axi_rresp   = r_decerr_q ? RESP_DECERR : RESP_OKAY;

  response_held_r: assert property (@(posedge clk) disable iff (!rst_n)
    r_valid_q && !s_axi_rready |=> r_valid_q && $stable(s_axi_rdata) && $stable(r_decerr_q));

  // address map
  function automatic logic is_mapped(input logic [9:0] addr);
    case (addr)
      ADDR_ID,
      ADDR_CONTROL,
      ADDR_STATUS,
      ADDR_IRQ_STATUS,
      ADDR_IRQ_ENABLE,
      ADDR_H_ACTIVE,
      ADDR_H_FRONT,
      ADDR_H_SYNC,
      ADDR_H_BACK,
      ADDR_V_ACTIVE,
      ADDR_V_FRONT,
      ADDR_V_SYNC,
      ADDR_V_BACK,
      ADDR_NOMINAL_WORD,
      ADDR_SET_POINT,
      ADDR_STEER_GAIN,
      ADDR_PLL_WORD,
      ADDR_FILL,
      ADDR_LINE_LENGTH,
      ADDR_FRAME_LINES,
      ADDR_CORRECTED,
      ADDR_UNCORRECTABLE,
      ADDR_ALIGN_LOSS,
      ADDR_PKT_ERROR,
      ADDR_ISLAND_DROP,
      ADDR_OVERFLOW,
      ADDR_UNDERRUN,
      ADDR_REALIGN,
      ADDR_SKIPPED,
      ADDR_LATE_ISLAND,
      ADDR_HDR_ERROR: is_mapped = 1'b1;
      default:        is_mapped = 1'b0;
    endcase
  endfunction

  assign read_mapped  = is_mapped(read_addr);
  assign write_mapped = is_mapped(write_addr);

  assign status_word = {muted,
                        config_acked,
                        tmds_ready,
                        pll_locked,
                        raster_running,
                        aligned,
                        lane_locked};

  // read data
  always_comb begin
    read_value = '0;
    case (read_addr)
      ADDR_ID:            read_value = BLOCK_ID[23:0];
      ADDR_CONTROL:       read_value[4:0] = control_q;
      ADDR_STATUS:        read_value[10:0] = {pll_lock_now, status_word};
      ADDR_IRQ_STATUS:    read_value[11:0] = {lock_loss_status_q, irq_status_q};
      ADDR_IRQ_ENABLE:    read_value[11:0] = {lock_loss_enable_q, irq_enable_q};
      ADDR_H_ACTIVE:      read_value[12:1] = h_active_q;
      ADDR_H_FRONT:       read_value[11:1] = h_front_q;
      ADDR_H_SYNC:        read_value[11:1] = h_sync_q;
      ADDR_H_BACK:        read_value[11:1] = h_back_q;
      ADDR_V_ACTIVE:      read_value[11:0] = v_active_q;
      ADDR_V_FRONT:       read_value[11:0] = v_front_q;
      ADDR_V_SYNC:        read_value[11:0] = v_sync_q;
      ADDR_V_BACK:        read_value[11:0] = v_back_q;
      ADDR_NOMINAL_WORD:  read_value[23:0] = nominal_q;
      ADDR_SET_POINT:     read_value[12:0] = set_point_q;
      ADDR_STEER_GAIN:    read_value[11:0] = {i_shift_q, 4'h0, p_shift_q};
      ADDR_PLL_WORD:      read_value[23:0] = pll_word;
      ADDR_FILL:          read_value[12:0] = fill;
      ADDR_LINE_LENGTH:   read_value[15:0] = line_length;
      ADDR_FRAME_LINES:   read_value[11:0] = frame_lines;
      ADDR_CORRECTED:     read_value[15:0] = corrected_count;
      ADDR_UNCORRECTABLE: read_value[15:0] = uncorrectable_count;
      ADDR_ALIGN_LOSS:    read_value[15:0] = align_loss_count;
      ADDR_PKT_ERROR:     read_value[15:0] = pkt_error_count;
      ADDR_ISLAND_DROP:   read_value[15:0] = island_drop_count;
      ADDR_OVERFLOW:      read_value[15:0] = overflow_count;
      ADDR_UNDERRUN:      read_value[15:1] = underrun_count;
      ADDR_REALIGN:       read_value[15:0] = realign_count;
      ADDR_SKIPPED:       read_value[15:0] = skipped_count;
      ADDR_LATE_ISLAND:   read_value[15:0] = late_island_count;
      ADDR_HDR_ERROR:     read_value[15:0] = hdr_error_count;
      default:            read_value = '0;
    endcase
  end

  // byte merge
  assign byte_mask  = {{8{write_strobe[2]}},
                       {8{write_strobe[1]}},
                       {8{write_strobe[0]}}};
  assign keep_bits  = ~byte_mask;
  assign write_bits = write_data & byte_mask;

  // Bit 0 of the horizontal values is not stored, so they stay even
  // whatever is written.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_q   <= CONTROL_RESET;
      h_active_q  <= H_ACTIVE_RESET[12:1];
      h_front_q   <= H_FRONT_RESET[11:1];
      h_sync_q    <= H_SYNC_RESET[11:1];
      h_back_q    <= H_BACK_RESET[11:1];
      v_active_q  <= V_ACTIVE_RESET;
      v_front_q   <= V_FRONT_RESET;
      v_sync_q    <= V_SYNC_RESET;
      v_back_q    <= V_BACK_RESET;
      nominal_q   <= NOMINAL_RESET;
      set_point_q <= SET_POINT_RESET;
      p_shift_q   <= P_SHIFT_RESET;
      i_shift_q   <= I_SHIFT_RESET;
    end else if (write_go) begin
      case (write_addr)
        ADDR_CONTROL:      control_q   <= (control_q & keep_bits[4:0]) | write_bits[4:0];
        ADDR_H_ACTIVE:     h_active_q  <= (h_active_q & keep_bits[12:1]) | write_bits[12:1];
        ADDR_H_FRONT:      h_front_q   <= (h_front_q & keep_bits[11:1]) | write_bits[11:1];
        ADDR_H_SYNC:       h_sync_q    <= (h_sync_q & keep_bits[11:1]) | write_bits[11:1];
        ADDR_H_BACK:       h_back_q    <= (h_back_q & keep_bits[11:1]) | write_bits[11:1];
        ADDR_V_ACTIVE:     v_active_q  <= (v_active_q & keep_bits[11:0]) | write_bits[11:0];
        ADDR_V_FRONT:      v_front_q   <= (v_front_q & keep_bits[11:0]) | write_bits[11:0];
        ADDR_V_SYNC:       v_sync_q    <= (v_sync_q & keep_bits[11:0]) | write_bits[11:0];
        ADDR_V_BACK:       v_back_q    <= (v_back_q & keep_bits[11:0]) | write_bits[11:0];
        ADDR_NOMINAL_WORD: nominal_q   <= (nominal_q & keep_bits[23:0]) | write_bits[23:0];
        ADDR_SET_POINT:    set_point_q <= (set_point_q & keep_bits[12:0]) | write_bits[12:0];
        ADDR_STEER_GAIN: begin
          p_shift_q <= (p_shift_q & keep_bits[3:0]) | write_bits[3:0];
          i_shift_q <= (i_shift_q & keep_bits[11:8]) | write_bits[11:8];
        end
        default: ;
      endcase
    end
  end

  // interrupt, where a set from a snapshot wins over a clear
  assign irq_clear = (write_go && write_addr == ADDR_IRQ_STATUS) ? write_bits[10:0]
                                                                  : '0;

  assign irq_set = {link_changed[6] & link_update,
                    pix_changed & {4{pix_update}},
                    link_changed[5:0] & {6{link_update}}};

  assign irq_status_next = (irq_status_q & ~irq_clear) | irq_set;

  assign irq_enable_next = (write_go && write_addr == ADDR_IRQ_ENABLE)
                         ? (irq_enable_q & keep_bits[10:0]) | write_bits[10:0]
                         : irq_enable_q;

  // PLL lock loss: a fall of the cfg-side synchronized lock sets the bit; a
  // rise, and the end of a reset (the synchronizer and the previous value
  // both reset to 0), set nothing
  assign pll_lock_fall = pll_lock_prev_q & ~pll_lock_now;

  assign lock_loss_clear = write_go && write_addr == ADDR_IRQ_STATUS && write_bits[11];

  assign lock_loss_status_next = (lock_loss_status_q & ~lock_loss_clear) | pll_lock_fall;

  assign lock_loss_enable_next = (write_go && write_addr == ADDR_IRQ_ENABLE)
                               ? (lock_loss_enable_q & keep_bits[11]) | write_bits[11]
                               : lock_loss_enable_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status_q       <= '0;
      irq_enable_q       <= '0;
      pll_lock_prev_q    <= 1'b0;
      lock_loss_status_q <= 1'b0;
      lock_loss_enable_q <= 1'b0;
      irq_q              <= 1'b0;
    end else begin
      irq_status_q       <= irq_status_next;
      irq_enable_q       <= irq_enable_next;
      pll_lock_prev_q    <= pll_lock_now;
      lock_loss_status_q <= lock_loss_status_next;
      lock_loss_enable_q <= lock_loss_enable_next;
      irq_q              <= |(irq_status_next & irq_enable_next)
                          | (lock_loss_status_next & lock_loss_enable_next);
    end
  end

  assign cfg_irq = irq_q & rst_n;

  // configuration transfer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_up_q <= 1'b0;
    end else begin
      link_up_q <= link_up;
    end
  end

  assign config_write = write_go && (write_addr == ADDR_CONTROL ||
                                     (write_addr >= ADDR_H_ACTIVE && write_addr <= ADDR_STEER_GAIN));

  assign config_taken     = config_dirty & ~config_busy;
  assign config_acked     = ~config_dirty & ~config_busy;
  assign link_reset_ended = link_up & ~link_up_q;

  // The vector is held dirty for as long as the pix side is in reset,
  // because a transfer into a reset destination is abandoned.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_dirty <= 1'b1;
    end else begin
      config_dirty <= (config_dirty & ~config_taken) | config_write | ~pix_up | link_reset_ended;
    end
  end

  assign config_send = config_dirty;

  assign video_en     = control_q[0];
  assign scramble_en  = control_q[1];
  assign steer_en     = control_q[2];
  assign island_en    = control_q[3];
  assign mute_en      = control_q[4];
  assign h_active     = h_active_q;
  assign h_front      = h_front_q;
  assign h_sync       = h_sync_q;
  assign h_back       = h_back_q;
  assign v_active     = v_active_q;
  assign v_front      = v_front_q;
  assign v_sync       = v_sync_q;
  assign v_back       = v_back_q;
  assign nominal_word = nominal_q;
  assign set_point    = set_point_q;
  assign p_shift      = p_shift_q;
  assign i_shift      = i_shift_q;

endmodule
