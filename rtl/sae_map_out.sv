// Map beats of the final profile and the history write-back.
module sae_map_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         start,
  input  logic [9:0]   sectors,
  input  logic         history,
  input  logic         frame_error,
  output logic         read_en,      // u_prof and u_meas of the sector's parity
  output logic [8:0]   read_sector,
  input  logic [63:0]  prof_rdata,   // {u_prof[1], u_prof[0]}
  input  logic [127:0] meas_rdata,   // {u_meas[1], u_meas[0]}
  output logic         hist_write,
  output logic [7:0]   hist_addr,
  output logic [63:0]  hist_wdata,
  output logic         map_valid,
  output logic         map_last,
  output logic [63:0]  map_data,
  input  logic         map_ready,
  output logic         done
);

  logic running;
  logic gated_clk;

  // CLOCK GATE
  sae_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (start | running | done | !rst_n),
    .test_mode (test_mode),
    .gated_clk (gated_clk)
  );

  // READS
  // The ring below and the reads in flight never hold more than four beats, so a read is issued
  // without looking at map_ready, and the port reaches no macro pin.
  logic       reading;
  logic       arrive_valid;
  logic       arrive_odd;
  logic       arrive_last;
  logic [2:0] buffer_count;
  logic [2:0] claimed;
  logic       final_read;
  logic       issue;

  assign claimed = {2'b00, read_en} + {2'b00, arrive_valid} + buffer_count;
  assign final_read = read_en && read_sector == sectors[8:0] - 9'd1;
  assign issue = reading && claimed < 3'd4 && !final_read;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_en <= 1'b0;
      arrive_valid <= 1'b0;
    end else begin
      if (start) begin
        reading <= 1'b1;
      end else if (final_read) begin
        reading <= 1'b0;
      end
      read_en <= issue;
      arrive_valid <= read_en;
    end
  end

  // The sector count starts one below 0, so that the first read is of sector 0.
  always_ff @(posedge gated_clk) begin
    if (!rst_n || start) begin
      read_sector <= 9'h1ff;
    end else if (issue) begin
      read_sector <= read_sector + 9'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    arrive_odd <= read_sector[0];
    arrive_last <= read_sector == sectors[8:0] - 9'd1;
  end

  // BEAT ASSEMBLY
  // A beat holds {last, flags, sector, confidence, tan, rad}. Bits 47, 62 and 63 are added at the
  // output.
  logic [63:0] arrive_meas;
  logic [31:0] arrive_pair;
  logic [61:0] arrive_beat;

  assign arrive_meas = arrive_odd ? meas_rdata[127:64] : meas_rdata[63:0];
  assign arrive_pair = arrive_odd ? prof_rdata[63:32] : prof_rdata[31:0];
  assign arrive_beat = {arrive_last, arrive_meas[61:48], arrive_meas[46:32], arrive_pair};

  // BUFFER AND OUTPUT REGISTER
  // Arriving beats go into a ring of four whatever map_ready does, so the port, which has only
  // about 350 ps after its 500 ps budget, drives the output register's enable and the read side alone.
  logic [61:0] buffer [4];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [60:0] out_beat;
  logic        beat_valid;
  logic        load_out;

  assign load_out = (!beat_valid || map_ready) && buffer_count != 3'd0;

  // The reset takes map_valid low as it is asserted, so that no beat moves at its first edge.
  assign map_valid = beat_valid & rst_n;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      map_last <= 1'b0;
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      buffer_count <= 3'd0;
    end else begin
      if (load_out) begin
        beat_valid <= 1'b1;
        map_last <= buffer[read_pointer][61];
      end else if (map_ready) begin
        beat_valid <= 1'b0;
        map_last <= 1'b0;
      end
      write_pointer <= write_pointer + {1'b0, arrive_valid};
      read_pointer <= read_pointer + {1'b0, load_out};
      buffer_count <= buffer_count + {2'b00, arrive_valid} - {2'b00, load_out};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (load_out) begin
      out_beat <= buffer[read_pointer][60:0];
    end
    if (arrive_valid) begin
      buffer[write_pointer] <= arrive_beat;
    end
  end

  assign map_data = {history, frame_error, out_beat[60:47], 1'b0, out_beat[46:0]};

  // HISTORY
  // Word i holds sector 2i in bits 31:0 and sector 2i+1 in bits 63:32. It is written in the clock
  // after the odd sector arrives, before the next even one can replace the low half.
  logic        history_last;
  logic [31:0] history_low;
  logic [31:0] history_high;

  assign hist_wdata = {history_high, history_low};

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      hist_write <= 1'b0;
      history_last <= 1'b0;
    end else begin
      hist_write <= arrive_valid && arrive_odd;
      history_last <= arrive_valid && arrive_last;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (arrive_valid && !arrive_odd) begin
      history_low <= arrive_pair;
    end
    if (arrive_valid && arrive_odd) begin
      history_high <= arrive_pair;
      hist_addr <= arrive_meas[56:49];
    end
  end

  // DONE
  logic beats_sent;
  logic history_written;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      beats_sent <= 1'b0;
      history_written <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        running <= 1'b1;
      end
      if (beat_valid && map_ready && map_last) begin
        beats_sent <= 1'b1;
      end
      if (history_last) begin
        history_written <= 1'b1;
      end
      if (beats_sent && history_written) begin
        running <= 1'b0;
        beats_sent <= 1'b0;
        history_written <= 1'b0;
        done <= 1'b1;
      end
    end
  end

endmodule
