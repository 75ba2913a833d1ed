// -----------------------------------------------------------------------------
// trac_tb_pkg.sv
// Scoreboard model of the trace accumulator
// -----------------------------------------------------------------------------

package trac_tb_pkg;

  localparam int     WAVE_CELLS    = 192 * 128;
  localparam int     CELLS         = WAVE_CELLS + 128 * 128;
  localparam int     WAVE_BEATS    = 1536;
  localparam int     VECTOR_BEATS  = 1024;
  localparam int     PLANE_BEATS   = WAVE_BEATS + VECTOR_BEATS;
  localparam int     ACTIVE_BEATS  = 960;
  // A hit counts as certainly written 2,048 cycles after its beat was offered,
  // because a bank with one queued entry yields to the sweep of all 512 words of its pair
  localparam longint LAG_CYCLES    = 2048;
  localparam logic [31:0] ID_VALUE = 32'h5452_4143;

  // Register indices
  localparam logic [7:0] REG_CONTROL   = 8'h00;
  localparam logic [7:0] REG_STATUS    = 8'h01;
  localparam logic [7:0] REG_DROPPED   = 8'h02;
  localparam logic [7:0] REG_FIFO_PEAK = 8'h03;
  localparam logic [7:0] REG_ID        = 8'h04;
  localparam logic [7:0] REG_GAIN      = 8'h08;
  localparam logic [7:0] REG_OFFSET    = 8'h10;

  // Beat flags
  localparam logic [43:0] FLAG_SOL = 44'h1 << 40;
  localparam logic [43:0] FLAG_EOL = 44'h1 << 41;
  localparam logic [43:0] FLAG_SOF = 44'h1 << 42;
  localparam logic [43:0] FLAG_EOF = 44'h1 << 43;

  function automatic int decay_count(int count, int mode);
    case (mode)
      0:       return count;
      1:       return count > 0 ? count - 1 : 0;
      2:       return count >> 1;
      default: return 0;
    endcase
  endfunction

  // Cell of nibble n of a readout beat, or -1 for an index out of range
  function automatic int readout_site(bit plane, int index, int nibble);
    if (!plane) begin
      return index < WAVE_BEATS ? (index >> 3) * 128 + 16 * (index & 7) + nibble : -1;
    end
    return index < VECTOR_BEATS ? WAVE_CELLS + (index >> 3) * 128 + 16 * (index & 7) + nibble : -1;
  endfunction

  class trac_scoreboard;

    // ===========================================================================
    // Registers as written
    // ===========================================================================

    bit        enable;
    bit        parade;
    bit        vector;
    bit [1:0]  decay;
    bit [9:0]  gain   [6];
    bit [10:0] offset [6];

    // A write cut off by the control reset leaves one register with two outcomes
    int        doubtful_address;
    bit [31:0] doubtful_value;

    // ===========================================================================
    // Line position
    // ===========================================================================

    bit          active;
    int          position;
    logic [43:0] kept_flags;

    // ===========================================================================
    // Cells
    // ===========================================================================

    // Each cell keeps its count at the last drained point (base) and, since then,
    // the hits offered (recent), those offered at least LAG_CYCLES earlier (lagged),
    // the sum read with DECAY 3 (taken) and the last count read with DECAY 0 (last)
    int base   [CELLS];
    int recent [CELLS];
    int lagged [CELLS];
    int taken  [CELLS];
    int last   [CELLS];
    bit known  [CELLS];

    longint lag_cycle [$];
    int     lag_cell  [$];

    int     hit_cell  [7];
    int     hit_count;
    int     hits_offered;

    function new();
      core_reset();
    endfunction

    // ===========================================================================
    // Resets
    // ===========================================================================

    function void reset_registers();
      enable           = 0;
      parade           = 0;
      vector           = 0;
      decay            = 0;
      doubtful_address = -1;
      for (int component = 0; component < 6; component++) begin
        gain[component]   = 10'h100;
        offset[component] = 11'h000;
      end
    endfunction

    function void reset_position();
      active     = 0;
      position   = 0;
      kept_flags = '0;
    endfunction

    function void core_reset();
      reset_registers();
      reset_position();
      zero_planes();
    endfunction

    // Every word cleared
    function void zero_planes();
      for (int site = 0; site < CELLS; site++) begin
        base[site]   = 0;
        recent[site] = 0;
        lagged[site] = 0;
        taken[site]  = 0;
        last[site]   = 0;
        known[site]  = 1;
      end
      lag_cycle.delete();
      lag_cell.delete();
    endfunction

    // Planes whose contents the bench no longer follows
    function void forget();
      for (int site = 0; site < CELLS; site++) begin
        known[site] = 0;
      end
      lag_cycle.delete();
      lag_cell.delete();
    endfunction

    // ===========================================================================
    // Register file
    // ===========================================================================

    function void write_register(logic [7:0] address, logic [31:0] data);
      if (address == REG_CONTROL) begin
        enable = data[0];
        parade = data[1];
        vector = data[2];
        decay  = data[5:4];
      end else if (address >= REG_GAIN && address < REG_GAIN + 6) begin
        gain[address - REG_GAIN] = data[9:0];
      end else if (address >= REG_OFFSET && address < REG_OFFSET + 6) begin
        offset[address - REG_OFFSET] = data[10:0];
      end
    endfunction

    // Read value, or -1 where the register is checked by the test itself
    function longint read_value(logic [7:0] address);
      if (address == REG_CONTROL) begin
        return {decay, 1'b0, vector, parade, enable};
      end
      if (address == REG_STATUS || address == REG_DROPPED || address == REG_FIFO_PEAK) begin
        return -1;
      end
      if (address == REG_ID) begin
        return ID_VALUE;
      end
      if (address >= REG_GAIN && address < REG_GAIN + 6) begin
        return gain[address - REG_GAIN];
      end
      if (address >= REG_OFFSET && address < REG_OFFSET + 6) begin
        return offset[address - REG_OFFSET];
      end
      return 0;
    endfunction

    // ===========================================================================
    // Conversion and coordinates
    // ===========================================================================

    function int wrap12(int value);
      return ((value + 2048) & 4095) - 2048;
    endfunction

    function int component_output(int component, int sample);
      int result;
      result = ((sample * int'(gain[component]) + 128) >>> 8) + int'($signed(offset[component]));
      if (component >= 4) begin
        result += 512;
      end
      if (result < 0) begin
        return 0;
      end
      return result > 1023 ? 1023 : result;
    endfunction

    function void add_hit(int site);
      hit_cell[hit_count] = site;
      hit_count++;
    endfunction

    // Hits of one accepted beat, which also advances the line position
    function void beat_hits(logic [43:0] beat);
      logic [43:0] flags;
      bit          used;
      int          luma [2];
      int          cb;
      int          cr;
      int          column;
      int          red_delta;
      int          green_delta;
      int          blue_delta;

      hit_count  = 0;
      flags      = beat | kept_flags;
      kept_flags = '0;

      // Line position
      if (flags[40] || flags[42]) begin
        active   = 1;
        position = 0;
      end else if (active && position < 1_000_000) begin
        position++;
      end
      used = active && position < ACTIVE_BEATS;
      if (flags[41] || flags[43]) begin
        active = 0;
      end
      if (!used || !enable) begin
        return;
      end

      luma[0] = int'(beat[9:0]);
      luma[1] = int'(beat[19:10]);
      cb      = int'(beat[29:20]) - 512;
      cr      = int'(beat[39:30]) - 512;

      // Waveform
      if (parade) begin
        column      = position / 15;
        red_delta   = (1577 * cr + 512) >>> 10;
        green_delta = (188 * cb + 469 * cr + 512) >>> 10;
        blue_delta  = (1858 * cb + 512) >>> 10;
        for (int pixel = 0; pixel < 2; pixel++) begin
          add_hit(column * 128 + (component_output(1, wrap12(luma[pixel] + red_delta)) >> 3));
          add_hit((64 + column) * 128 + (component_output(2, wrap12(luma[pixel] - green_delta)) >> 3));
          add_hit((128 + column) * 128 + (component_output(3, wrap12(luma[pixel] + blue_delta)) >> 3));
        end
      end else begin
        column = position / 5;
        for (int pixel = 0; pixel < 2; pixel++) begin
          add_hit(column * 128 + (component_output(0, luma[pixel]) >> 3));
        end
      end

      // Vectorscope
      if (vector) begin
        add_hit(WAVE_CELLS + (component_output(4, cb) >> 3) * 128 + (component_output(5, cr) >> 3));
      end
    endfunction

    // ===========================================================================
    // Beats
    // ===========================================================================

    function void offer(logic [43:0] beat, longint cycle);
      beat_hits(beat);
      for (int hit = 0; hit < hit_count; hit++) begin
        recent[hit_cell[hit]]++;
        lag_cycle.push_back(cycle);
        lag_cell.push_back(hit_cell[hit]);
      end
      hits_offered += hit_count;
    endfunction

    // A beat dropped at the full FIFO keeps only its start flags
    function void drop(logic [43:0] beat);
      kept_flags |= beat & (FLAG_SOL | FLAG_SOF);
    endfunction

    // Hits of a would-be beat, without changing the position
    function void peek_hits(logic [43:0] beat);
      bit          saved_active   = active;
      int          saved_position = position;
      logic [43:0] saved_kept     = kept_flags;
      beat_hits(beat);
      active     = saved_active;
      position   = saved_position;
      kept_flags = saved_kept;
    endfunction

    function void age(longint cycle);
      while (lag_cycle.size() > 0 && lag_cycle[0] + LAG_CYCLES <= cycle) begin
        lagged[lag_cell[0]]++;
        void'(lag_cycle.pop_front());
        void'(lag_cell.pop_front());
      end
    endfunction

    // Every hit offered so far has been written. Cells that passed 15 while DECAY 3
    // readouts counted them become unknown, and their number is returned.
    function int drained();
      int spoiled = 0;
      for (int site = 0; site < CELLS; site++) begin
        if (known[site] && (recent[site] != 0 || taken[site] != 0)) begin
          if (taken[site] != 0 && base[site] + recent[site] > 15) begin
            known[site] = 0;
            spoiled++;
          end else begin
            base[site] = (base[site] + recent[site] > 15 ? 15 : base[site] + recent[site]) - taken[site];
          end
        end
        recent[site] = 0;
        lagged[site] = 0;
        taken[site]  = 0;
        last[site]   = 0;
      end
      lag_cycle.delete();
      lag_cell.delete();
      return spoiled;
    endfunction

    // ===========================================================================
    // Readout
    // ===========================================================================

    function int high(int site);
      int value = base[site] + recent[site];
      return (value > 15 ? 15 : value) - taken[site];
    endfunction

    function int low(int site);
      int value = base[site] + lagged[site];
      value = (value > 15 ? 15 : value) - taken[site];
      if (taken[site] == 0 && last[site] > value) begin
        value = last[site];
      end
      return value < 0 ? 0 : value;
    endfunction

    function bit exact(int site);
      return known[site] && recent[site] == 0 && taken[site] == 0;
    endfunction

    function logic [63:0] word(bit plane, int index);
      logic [63:0] value = '0;
      for (int nibble = 0; nibble < 16; nibble++) begin
        int site = readout_site(plane, index, nibble);
        if (site >= 0) begin
          value[4 * nibble +: 4] = base[site][3:0];
        end
      end
      return value;
    endfunction

    // Checks one readout beat against the order rule and applies its decay,
    // returning an empty string or the first mismatch. The mismatch is kept in
    // integers and formatted after the loop, because Verilator 5.046 loses a
    // string assigned inside this loop.
    function string readout(bit plane, int index, int mode, logic [63:0] data, int lows [16]);
      int bad_nibble;
      int bad_count;
      int bad_low;
      int bad_high;
      int site;
      int count;
      int bound;

      bad_nibble = -1;
      bad_count  = 0;
      bad_low    = 0;
      bad_high   = 0;
      for (int nibble = 0; nibble < 16; nibble++) begin
        site  = readout_site(plane, index, nibble);
        count = int'(data[4 * nibble +: 4]);
        if (site < 0) begin
          if (count != 0 && bad_nibble < 0) begin
            bad_nibble = nibble;
            bad_count  = count;
          end
        end else if (known[site]) begin
          bound = lows[nibble] > last[site] || taken[site] != 0 ? lows[nibble] : last[site];
          if ((count < bound || count > high(site)) && bad_nibble < 0) begin
            bad_nibble = nibble;
            bad_count  = count;
            bad_low    = bound;
            bad_high   = high(site);
          end
          if (exact(site)) begin
            base[site] = decay_count(base[site], mode);
          end else if (mode == 0) begin
            last[site] = count;
          end else if (mode == 3 && base[site] + recent[site] <= 15) begin
            taken[site] += count;
            last[site] = 0;
          end else begin
            known[site] = 0;
          end
        end
      end

      if (bad_nibble < 0) begin
        return "";
      end
      if (readout_site(plane, index, 0) < 0) begin
        return $sformatf("nibble %0d of an index out of range reads %0d", bad_nibble, bad_count);
      end
      return $sformatf("nibble %0d reads %0d, expected %0d to %0d", bad_nibble, bad_count, bad_low, bad_high);
    endfunction

  endclass

endpackage
