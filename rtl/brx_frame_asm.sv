// ---------------------------------------------------------------------------
// brx_frame_asm.sv : descrambling, decoding and record assembly
// ---------------------------------------------------------------------------
module brx_frame_asm
  import brx_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // Decoder settings, sampled at each burst header
  input  logic [3:0]         rs_max_erase,
  input  logic [3:0]         rs_conf_thresh,

  // Demodulator beats
  input  logic               dm_valid,
  input  logic               dm_first,
  input  logic               dm_last,
  input  logic [2:0]         dm_chan,
  input  logic [1:0]         dm_class,
  input  logic [15:0]        dm_pos,
  input  logic [7:0]         dm_slot,
  input  logic [PHASE_W-1:0] dm_freq,
  input  logic               dm_m_used,
  input  logic [2:0]         dm_symbol,
  input  logic [3:0]         dm_conf,

  // Output queue
  output logic               q_wr_valid,
  output logic [31:0]        q_wr_data,
  input  logic [8:0]         q_free,

  // Events
  output logic               ev_record,
  output logic               ev_record_drop,
  output logic               ev_golay_fail,
  output logic               ev_rs_fail
);

  // -------------------------------------------------------------------------
  // Burst header
  // -------------------------------------------------------------------------
  // r15 down to r1, loaded with 1101 0010 1011 001 from r1
  localparam logic [15:1] SCRAMBLER_SEED = 15'b100_1101_0100_1011;

  logic               vd;
  logic [7:0]         symbol_count;
  logic [1:0]         head_class;
  logic [2:0]         head_chan;
  logic [15:0]        head_pos;
  logic [7:0]         head_slot;
  logic [PHASE_W-1:0] head_freq;
  logic               head_m_used;
  logic [3:0]         rs_limit;
  logic [3:0]         rs_thresh;
  logic               header_beat;
  logic               symbol_beat;
  logic               header_clk;
  logic               in_reset;

  assign header_beat = dm_valid && dm_first;
  assign symbol_beat = dm_valid && !dm_first;

  // Every gate is open during reset. In simulation the synchronized reset
  // starts low with no falling edge, so a gated register would keep its
  // start value instead of taking its reset value.
  assign in_reset = !rst_n;

  // The symbol count closes each burst, so dm_last carries nothing new.
  /* verilator lint_off UNUSEDSIGNAL */
  logic               last_unused;
  assign last_unused = dm_last;
  /* verilator lint_on UNUSEDSIGNAL */

  brx_clock_gate u_header_gate (
    .clk     (clk),
    .enable  (header_beat || in_reset),
    .scan_en (scan_en),
    .gclk    (header_clk)
  );

  always_ff @(posedge header_clk or negedge rst_n) begin
    if (!rst_n) begin
      vd          <= 1'b0;
      head_class  <= '0;
      head_chan   <= '0;
      head_pos    <= '0;
      head_slot   <= '0;
      head_freq   <= '0;
      head_m_used <= 1'b0;
      rs_limit    <= '0;
      rs_thresh   <= '0;
    end else begin
      vd          <= dm_class == CLASS_VD_S2;
      head_class  <= dm_class;
      head_chan   <= dm_chan;
      head_pos    <= dm_pos;
      head_slot   <= dm_slot;
      head_freq   <= dm_freq;
      head_m_used <= dm_m_used;
      rs_limit    <= rs_max_erase;
      rs_thresh   <= rs_conf_thresh;
    end
  end

  // -------------------------------------------------------------------------
  // Descrambler and bit register
  // -------------------------------------------------------------------------
  function automatic logic [15:1] scrambler_step(input logic [15:1] state);
    return {state[14:1], state[14] ^ state[15]};
  endfunction

  logic [15:1] scrambler;
  logic [15:1] scrambler_1;
  logic [15:1] scrambler_2;
  logic [15:1] scrambler_3;
  logic [2:0]  data_bits;
  logic [23:0] bits;
  logic [3:0]  conf_min;
  logic [3:0]  conf_low;
  logic [2:0]  phase;
  logic        payload;
  logic        octet_end;

  assign scrambler_1 = scrambler_step(scrambler);
  assign scrambler_2 = scrambler_step(scrambler_1);
  assign scrambler_3 = scrambler_step(scrambler_2);
  assign data_bits   = dm_symbol ^ {scrambler_1[1], scrambler_2[1], scrambler_3[1]};

  // Eight payload symbols carry three octets, which end in symbols 2, 5
  // and 7. Symbols 2 and 5 also start the next octet.
  assign phase     = symbol_count[2:0];
  assign payload   = vd && (symbol_count[7:3] != 5'd0);
  assign octet_end = (phase == 3'd2) || (phase == 3'd5) || (phase == 3'd7);
  assign conf_low  = (dm_conf < conf_min) ? dm_conf : conf_min;

  logic       golay_go;
  logic       golay_final;
  logic       octet_go;
  logic [1:0] octet_window;
  logic [3:0] octet_conf;
  logic       octet_last;
  logic       beat_clk;
  logic       bits_clk;

  brx_clock_gate u_beat_gate (
    .clk     (clk),
    .enable  (dm_valid || in_reset),
    .scan_en (scan_en),
    .gclk    (beat_clk)
  );

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_count <= '0;
      scrambler    <= SCRAMBLER_SEED;
    end else if (header_beat) begin
      symbol_count <= '0;
      scrambler    <= SCRAMBLER_SEED;
    end else begin
      symbol_count <= symbol_count + 8'd1;
      scrambler    <= scrambler_3;
    end
  end

  brx_clock_gate u_bits_gate (
    .clk     (clk),
    .enable  (symbol_beat || in_reset),
    .scan_en (scan_en),
    .gclk    (bits_clk)
  );

  always_ff @(posedge bits_clk or negedge rst_n) begin
    if (!rst_n) begin
      bits <= '0;
    end else begin
      bits <= {bits[20:0], data_bits};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      conf_min     <= 4'hF;
      golay_go     <= 1'b0;
      golay_final  <= 1'b0;
      octet_go     <= 1'b0;
      octet_window <= '0;
      octet_conf   <= '0;
      octet_last   <= 1'b0;
    end else begin
      golay_go <= 1'b0;
      octet_go <= 1'b0;

      if (header_beat) begin
        conf_min <= 4'hF;
      end else if (symbol_beat) begin
        // Golay codewords end at symbols 7 and 15
        if ((symbol_count == 8'd7) || (!vd && (symbol_count == 8'd15))) begin
          golay_go    <= 1'b1;
          golay_final <= vd || symbol_count[3];
        end

        // Octets of the Reed-Solomon codeword
        if (payload && octet_end) begin
          octet_go     <= 1'b1;
          octet_window <= {phase == 3'd7, phase == 3'd5};
          octet_conf   <= conf_low;
          octet_last   <= symbol_count == 8'(VD_SYMBOLS - 1);
          conf_min     <= (phase == 3'd7) ? 4'hF : dm_conf;
        end else if (payload) begin
          conf_min <= conf_low;
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Golay decoding
  // -------------------------------------------------------------------------
  logic        golay_done;
  logic        golay_fail;
  logic [1:0]  golay_corrected;
  logic [11:0] golay_info;

  brx_golay_dec u_golay_dec (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .start     (golay_go),
    .code      (bits),
    .done      (golay_done),
    .fail      (golay_fail),
    .corrected (golay_corrected),
    .info      (golay_info)
  );

  // The next header can arrive while the last codeword of an M burst is
  // still decoding, so the header fields move to a stage at its start.
  logic               decoding_final;
  logic               stage_m;
  logic [1:0]         stage_class;
  logic [2:0]         stage_chan;
  logic [15:0]        stage_pos;
  logic [7:0]         stage_slot;
  logic [PHASE_W-1:0] stage_freq;
  logic               stage_m_used;
  logic [11:0]        first_info;
  logic               first_fail;
  logic [1:0]         first_corrected;
  logic               stage_load;
  logic               stage_clk;
  logic               first_load;
  logic               first_clk;

  assign stage_load = golay_go && golay_final;
  assign first_load = golay_done && !decoding_final;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decoding_final <= 1'b0;
      ev_golay_fail  <= 1'b0;
    end else begin
      ev_golay_fail <= golay_done && golay_fail;

      if (golay_go) begin
        decoding_final <= golay_final;
      end
    end
  end

  brx_clock_gate u_stage_gate (
    .clk     (clk),
    .enable  (stage_load || in_reset),
    .scan_en (scan_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_m      <= 1'b0;
      stage_class  <= '0;
      stage_chan   <= '0;
      stage_pos    <= '0;
      stage_slot   <= '0;
      stage_freq   <= '0;
      stage_m_used <= 1'b0;
    end else begin
      stage_m      <= !vd;
      stage_class  <= head_class;
      stage_chan   <= head_chan;
      stage_pos    <= head_pos;
      stage_slot   <= head_slot;
      stage_freq   <= head_freq;
      stage_m_used <= head_m_used;
    end
  end

  // First codeword of an M burst
  brx_clock_gate u_first_gate (
    .clk     (clk),
    .enable  (first_load || in_reset),
    .scan_en (scan_en),
    .gclk    (first_clk)
  );

  always_ff @(posedge first_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_info      <= '0;
      first_fail      <= 1'b0;
      first_corrected <= '0;
    end else begin
      first_info      <= golay_info;
      first_fail      <= golay_fail;
      first_corrected <= golay_corrected;
    end
  end

  // Record words 0 to 2
  logic [1:0]  header_step;
  logic        header_push;
  logic [31:0] header_word;
  logic        header_failed;
  logic [3:0]  header_corrected;

  assign header_push      = header_step != 2'd0;
  assign header_failed    = golay_fail || (stage_m && first_fail);
  assign header_corrected = 4'(golay_corrected) + (stage_m ? 4'(first_corrected) : 4'd0);

  always_comb begin
    case (header_step)
      2'd1:    header_word = {stage_class, stage_chan, header_failed, 1'b0, stage_m_used, stage_slot, stage_pos};
      2'd2:    header_word = {stage_freq, header_corrected, 16'h0000};
      default: header_word = stage_m ? {8'h00, first_info, golay_info} : {20'h00000, golay_info};
    endcase
  end

  // -------------------------------------------------------------------------
  // Reed-Solomon octets
  // -------------------------------------------------------------------------
  logic [7:0]  octet;
  logic [6:0]  octet_index;
  logic [31:0] pack;
  logic        word_go;
  logic        word_tail;
  logic        data_octet;
  logic        octet_clk;
  logic        pack_load;
  logic        pack_clk;

  always_comb begin
    case (octet_window)
      2'b01:   octet = bits[9:2];
      2'b10:   octet = bits[7:0];
      default: octet = bits[8:1];
    endcase
  end

  assign data_octet = octet_index < 7'd62;
  assign pack_load  = octet_go && data_octet;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_go <= 1'b0;
    end else begin
      word_go <= octet_go && data_octet && ((octet_index[1:0] == 2'd3) || (octet_index == 7'd61));
    end
  end

  brx_clock_gate u_octet_gate (
    .clk     (clk),
    .enable  (octet_go || in_reset),
    .scan_en (scan_en),
    .gclk    (octet_clk)
  );

  always_ff @(posedge octet_clk or negedge rst_n) begin
    if (!rst_n) begin
      octet_index <= '0;
      word_tail   <= 1'b0;
    end else begin
      octet_index <= octet_last ? 7'd0 : octet_index + 7'd1;
      word_tail   <= octet_index == 7'd61;
    end
  end

  // Data octets are packed four to a word, the last word holding two
  brx_clock_gate u_pack_gate (
    .clk     (clk),
    .enable  (pack_load || in_reset),
    .scan_en (scan_en),
    .gclk    (pack_clk)
  );

  always_ff @(posedge pack_clk or negedge rst_n) begin
    if (!rst_n) begin
      pack <= '0;
    end else begin
      pack <= {pack[23:0], octet};
    end
  end

  logic       rs_done;
  logic       rs_res_valid;
  logic       rs_res_fail;
  logic [3:0] rs_res_count;
  logic [3:0] rs_res_erasures;
  logic       rs_ack;
  logic       fix_valid;
  logic [5:0] fix_index;
  logic [7:0] fix_value;
  logic       fix_pop;

  brx_rs_dec u_rs_dec (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .oct_valid    (octet_go),
    .oct_data     (octet),
    .oct_conf     (octet_conf),
    .oct_last     (octet_last),
    .max_erase    (rs_limit),
    .conf_thresh  (rs_thresh),
    .done         (rs_done),
    .res_valid    (rs_res_valid),
    .res_fail     (rs_res_fail),
    .res_count    (rs_res_count),
    .res_erasures (rs_res_erasures),
    .res_ack      (rs_ack),
    .fix_valid    (fix_valid),
    .fix_index    (fix_index),
    .fix_value    (fix_value),
    .fix_pop      (fix_pop)
  );

  // -------------------------------------------------------------------------
  // Record buffer
  // -------------------------------------------------------------------------
  // Records wait here in burst order. A V/D record is written 117 cycles
  // after its last symbol, once its codeword is decoded. The next V/D burst
  // pushes its header words just ahead of its first data word rather than
  // when its header is decoded, which keeps the deepest case at that record
  // plus four words, 23 in all. An M burst pushes its words 17 cycles after
  // its last symbol, and no push of one burst can meet a push of another.
  localparam int DEPTH = 23;

  logic [31:0] buffer [DEPTH];
  logic [4:0]  buffer_write;
  logic [4:0]  buffer_read;
  logic [4:0]  buffer_count;
  logic        header_due;
  logic        word_wait;
  logic        data_push;
  logic        push;
  logic [31:0] push_word;
  logic        pop;
  logic [31:0] head;

  assign data_push = (word_go && !header_due) || (word_wait && !header_push);
  assign push      = header_push || data_push;
  assign push_word = header_push ? header_word : (word_tail ? {pack[15:0], 16'h0000} : pack);
  assign head      = buffer[buffer_read];

  // The held data word is safe in pack, since the next octet is at least
  // three symbols away.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_step <= '0;
      header_due  <= 1'b0;
      word_wait   <= 1'b0;
    end else begin
      if (golay_done && decoding_final && stage_m) begin
        header_step <= 2'd1;
      end else if (word_go && header_due) begin
        header_step <= 2'd1;
      end else if (header_step == 2'd3) begin
        header_step <= '0;
      end else if (header_step != 2'd0) begin
        header_step <= header_step + 2'd1;
      end

      if (golay_done && decoding_final && !stage_m) begin
        header_due <= 1'b1;
      end else if (word_go) begin
        header_due <= 1'b0;
      end

      if (word_go && header_due) begin
        word_wait <= 1'b1;
      end else if (!header_push) begin
        word_wait <= 1'b0;
      end
    end
  end

  // Wide store, written before it is read, so it has no reset
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic        entry_write;
    logic        entry_clk;
    logic [31:0] stored;

    assign entry_write = push && (buffer_write == 5'(slot));

    brx_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (entry_write),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_word;
    end

    assign buffer[slot] = stored;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_write <= '0;
      buffer_read  <= '0;
      buffer_count <= '0;
    end else begin
      if (push) begin
        buffer_write <= (buffer_write == 5'(DEPTH - 1)) ? 5'd0 : buffer_write + 5'd1;
      end
      if (pop) begin
        buffer_read <= (buffer_read == 5'(DEPTH - 1)) ? 5'd0 : buffer_read + 5'd1;
      end
      buffer_count <= buffer_count + 5'(push) - 5'(pop);
    end
  end

  // -------------------------------------------------------------------------
  // Record writer
  // -------------------------------------------------------------------------
  // A record starts only when the last word of the one before has reached
  // the queue, so q_free is exact. Corrections are applied as the data words
  // pass, one octet per cycle.
  typedef enum logic [1:0] {
    WAIT,
    WRITE,
    DROP
  } writer_t;

  writer_t     writer;
  logic        head_vd;
  logic        record_ready;
  logic        record_vd;
  logic [4:0]  record_end;
  logic [4:0]  word_index;
  logic [31:0] patch;
  logic [31:0] out_word;
  logic        fix_hit;
  logic        record_done;
  logic        word_write;
  logic        patch_load;
  logic        patch_clk;
  logic        word_clk;

  assign head_vd      = head[31:30] == CLASS_VD_S2;
  assign record_ready = (buffer_count != 5'd0) && !q_wr_valid &&
                        (head_vd ? rs_res_valid : (buffer_count >= 5'(M_RECORD_WORDS)));
  assign fix_hit      = (writer == WRITE) && record_vd && !rs_res_fail && fix_valid &&
                        ((5'(fix_index[5:2]) + 5'd3) == word_index);
  assign fix_pop      = fix_hit;
  assign word_write   = (writer == WRITE) && !fix_hit;
  assign patch_load   = ((writer == WAIT) && record_ready) || (writer == WRITE);
  assign pop          = word_write || (writer == DROP);
  assign record_done  = pop && (word_index == record_end);
  assign rs_ack       = record_done && record_vd;

  always_comb begin
    out_word = head ^ patch;
    if (word_index == 5'd0) begin
      out_word[25] = record_vd && rs_res_fail;
    end
    if ((word_index == 5'd1) && record_vd) begin
      out_word[15:4] = {4'h0, rs_res_count, rs_res_erasures};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writer         <= WAIT;
      record_vd      <= 1'b0;
      record_end     <= '0;
      word_index     <= '0;
      q_wr_valid     <= 1'b0;
      ev_record      <= 1'b0;
      ev_record_drop <= 1'b0;
      ev_rs_fail     <= 1'b0;
    end else begin
      q_wr_valid     <= 1'b0;
      ev_record      <= 1'b0;
      ev_record_drop <= 1'b0;
      ev_rs_fail     <= rs_done && rs_res_fail;

      case (writer)
        WAIT: begin
          if (record_ready) begin
            record_vd  <= head_vd;
            record_end <= head_vd ? 5'(VD_RECORD_WORDS - 1) : 5'(M_RECORD_WORDS - 1);
            word_index <= '0;
            if (q_free >= (head_vd ? 9'(VD_RECORD_WORDS) : 9'(M_RECORD_WORDS))) begin
              writer <= WRITE;
            end else begin
              writer         <= DROP;
              ev_record_drop <= 1'b1;
            end
          end
        end

        WRITE: begin
          if (!fix_hit) begin
            q_wr_valid <= 1'b1;
            word_index <= word_index + 5'd1;
          end
          if (record_done) begin
            ev_record <= 1'b1;
            writer    <= WAIT;
          end
        end

        default: begin
          word_index <= word_index + 5'd1;
          if (record_done) begin
            writer <= WAIT;
          end
        end
      endcase
    end
  end

  // Correction patch, cleared at each record start and each word written
  brx_clock_gate u_patch_gate (
    .clk     (clk),
    .enable  (patch_load || in_reset),
    .scan_en (scan_en),
    .gclk    (patch_clk)
  );

  always_ff @(posedge patch_clk or negedge rst_n) begin
    if (!rst_n) begin
      patch <= '0;
    end else if (fix_hit) begin
      patch <= patch ^ (32'(fix_value) << {~fix_index[1:0], 3'b000});
    end else begin
      patch <= '0;
    end
  end

  brx_clock_gate u_word_gate (
    .clk     (clk),
    .enable  (word_write || in_reset),
    .scan_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      q_wr_data <= '0;
    end else begin
      q_wr_data <= out_word;
    end
  end

endmodule
