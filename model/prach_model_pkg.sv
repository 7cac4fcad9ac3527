// ----------------------------------------------------------------------
// prach_model_pkg.sv   Bit-exact reference model of the block
// ----------------------------------------------------------------------
//
// Functions
//   zc_index(u, k)                    n(k) = (u * k * (k + 1) / 2) mod 139
//   zc_cos(n), zc_sin(n)              reference c(n), s(n)
//   twiddle_word(i)                   expected TABLE entry i, {S, C}
//   product(u, k, sample, re, im)     ingest product of one sample and root
//   bank_word(u0, u1, k, sample)      bank word of one sample at subcarrier k
//   frequency_index(bin, m)           j of offset m around a received bin
//   phase_step(j)                     24-bit step of frequency index j
//   fold(octant, c, s, w_re, w_im)    octant fold of one table entry
//   twiddle(phi, table, w_re, w_im)   twiddle of phase phi from a table as written
//   window_value(d, w)                12-bit window of a dump, sign-extended
//   window_overflow(d, w)             dump does not fit the window
//   fine_correction(left, centre, right)  parabolic correction f
//   cordic_slope(x_re, x_im)          split-band slope, 12 bits
//   coarse_bin(delay)                 nearest coarse bin of a delay in sixteenths
//   saturate_dropped(count, more)     DROPPED after more dropped beats
//
// Class occasion
//   set:  root[2], table_word[256], window, add_sample(stream, data),
//         add_candidate(beat)
//   run:  compute(), suggest_window()
//   read: bank[16][139], short_error, long_error, overflow, closed,
//         consumed, dropped, stored[$], power, peak, fine, cross_re,
//         cross_im, slope, advance, result_data[$], result_last[$],
//         zoom_dump(), split_dump()
//   consumed counts the candidate beats that belong to this occasion, and
//   later beats belong to the next one. The last result beat carries
//   tlast only once the occasion is closed.
//
// Class preamble_generator
//   new(seed, noise), add_path(u, delay, amplitude), fill(occasion)

package prach_model_pkg;

  // ------------------------------------------------------------------
  // Constants
  // ------------------------------------------------------------------

  localparam int STREAMS         = 16;
  localparam int SUBCARRIERS     = 139;
  localparam int ZOOM            = 17;
  localparam int JOBS            = 18;
  localparam int CANDIDATES      = 32;
  localparam int TABLE_ENTRIES   = 256;
  localparam int SPLIT_FIRST     = 70;
  localparam int FREQUENCIES     = 1112;
  localparam int ADVANCES        = 2224;
  localparam int OCCASION_BEATS  = STREAMS * SUBCARRIERS;
  localparam int DROPPED_MAX     = 255;
  localparam int PHASE_TURN      = 309136;
  localparam real PI             = 3.141592653589793;

  // round(65536 * atan(2^-i) / (2 pi))
  localparam int CORDIC_ANGLE[14] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1};

  // ------------------------------------------------------------------
  // Scalar helpers
  // ------------------------------------------------------------------

  function automatic longint sign_extend(longint value, int bits);
    return (value <<< (64 - bits)) >>> (64 - bits);
  endfunction

  // halves away from zero
  function automatic int round_real(real value);
    real whole;
    real fraction;
    whole = $floor(value);
    fraction = value - whole;
    if (fraction > 0.5 || (fraction == 0.5 && value > 0.0)) begin
      whole = whole + 1.0;
    end
    return $rtoi(whole);
  endfunction

  function automatic int modulo(int value, int divisor);
    int remainder;
    remainder = value % divisor;
    if (remainder < 0) begin
      remainder = remainder + divisor;
    end
    return remainder;
  endfunction

  // ------------------------------------------------------------------
  // Zadoff-Chu reference and twiddle table
  // ------------------------------------------------------------------

  function automatic int zc_index(int u, int k);
    return modulo(u * (k * (k + 1) / 2), SUBCARRIERS);
  endfunction

  function automatic int zc_cos(int n);
    return round_real(32767.0 * $cos(2.0 * PI * n / 139.0));
  endfunction

  function automatic int zc_sin(int n);
    return round_real(32767.0 * $sin(2.0 * PI * n / 139.0));
  endfunction

  function automatic logic [31:0] twiddle_word(int i);
    int c;
    int s;
    c = round_real(32767.0 * $cos((i + 0.5) * PI / 1024.0));
    s = round_real(32767.0 * $sin((i + 0.5) * PI / 1024.0));
    return {s[15:0], c[15:0]};
  endfunction

  // ------------------------------------------------------------------
  // Ingest
  // ------------------------------------------------------------------

  function automatic void product(input int u, input int k, input logic [31:0] sample,
                                  output int p_re, output int p_im);
    longint xi;
    longint xq;
    longint c;
    longint s;
    int n;
    xi = longint'($signed(sample[15:0]));
    xq = longint'($signed(sample[31:16]));
    n = zc_index(u, k);
    c = longint'(zc_cos(n));
    s = longint'(zc_sin(n));
    p_re = int'((xi * c - xq * s) >>> 20);
    p_im = int'((xi * s + xq * c) >>> 20);
  endfunction

  function automatic logic [63:0] bank_word(int u0, int u1, int k, logic [31:0] sample);
    int re0;
    int im0;
    int re1;
    int im1;
    product(u0, k, sample, re0, im0);
    product(u1, k, sample, re1, im1);
    return {16'h0, im1[11:0], re1[11:0], im0[11:0], re0[11:0]};
  endfunction

  // ------------------------------------------------------------------
  // Jobs and twiddles
  // ------------------------------------------------------------------

  function automatic int frequency_index(int bin, int offset);
    return modulo(8 * (bin % SUBCARRIERS) + offset, FREQUENCIES);
  endfunction

  function automatic logic [23:0] phase_step(int j);
    longint numerator;
    numerator = (longint'(j) <<< 22) + 139;
    return 24'(numerator / 278);
  endfunction

  function automatic void fold(input int octant, input int c, input int s,
                               output int w_re, output int w_im);
    case (octant)
      0: begin w_re =  c; w_im =  s; end
      1: begin w_re =  s; w_im =  c; end
      2: begin w_re = -s; w_im =  c; end
      3: begin w_re = -c; w_im =  s; end
      4: begin w_re = -c; w_im = -s; end
      5: begin w_re = -s; w_im = -c; end
      6: begin w_re =  s; w_im = -c; end
      default: begin w_re =  c; w_im = -s; end
    endcase
  endfunction

  function automatic void twiddle(input logic [23:0] phi, const ref logic [31:0] table_word[TABLE_ENTRIES],
                                  output int w_re, output int w_im);
    int octant;
    int index;
    int address;
    octant = int'(phi[23:21]);
    index = int'(phi[20:13]);
    address = octant[0] ? 255 - index : index;
    fold(octant, int'($signed(table_word[address][15:0])), int'($signed(table_word[address][31:16])),
         w_re, w_im);
  endfunction

  // ------------------------------------------------------------------
  // Combine and fit
  // ------------------------------------------------------------------

  function automatic int window_value(longint dump, int shift);
    return int'(sign_extend(dump >>> shift, 12));
  endfunction

  function automatic bit window_overflow(longint dump, int shift);
    longint rest;
    rest = dump >>> (shift + 11);
    return rest != 0 && rest != -1;
  endfunction

  function automatic int fine_correction(int left, int centre, int right);
    int curvature;
    curvature = 2 * centre - left - right;
    if (curvature > 0 && 2 * (right - left) >= curvature) begin
      return 1;
    end
    if (curvature > 0 && 2 * (left - right) >= curvature) begin
      return -1;
    end
    return 0;
  endfunction

  function automatic logic [11:0] cordic_slope(longint x_re, longint x_im);
    longint x;
    longint y;
    longint z;
    longint x_next;
    longint y_next;

    if (x_re < 0) begin
      x = -x_re;
      y = -x_im;
      z = 32768;
    end else begin
      x = x_re;
      y = x_im;
      z = 0;
    end

    for (int i = 0; i < 14; i++) begin
      if (y >= 0) begin
        x_next = x + (y >>> i);
        y_next = y - (x >>> i);
        z = z + longint'(CORDIC_ANGLE[i]);
      end else begin
        x_next = x - (y >>> i);
        y_next = y + (x >>> i);
        z = z - longint'(CORDIC_ANGLE[i]);
      end
      x = sign_extend(x_next, 31);
      y = sign_extend(y_next, 31);
      z = sign_extend(z, 17);
    end

    return 12'((sign_extend(z + 8, 17)) >>> 4);
  endfunction

  function automatic int coarse_bin(int delay);
    return ((modulo(delay, ADVANCES) + 8) / 16) % SUBCARRIERS;
  endfunction

  function automatic int saturate_dropped(int count, int more);
    return (count + more > DROPPED_MAX) ? DROPPED_MAX : count + more;
  endfunction

  // ------------------------------------------------------------------
  // Occasion
  // ------------------------------------------------------------------

  class occasion;

    // Set by the testbench
    int          root[2];
    logic [31:0] table_word[TABLE_ENTRIES];
    int          window;
    logic [31:0] sample[STREAMS][$];
    logic [11:0] candidate_beat[$];

    // Ingest and candidate outcomes
    logic [63:0] bank[STREAMS][SUBCARRIERS];
    bit          short_error;
    bit          long_error;
    bit          closed;
    int          consumed;
    int          dropped;
    logic [11:0] stored[$];

    // Fit outcomes per stored candidate
    int          power[CANDIDATES][ZOOM];
    int          peak[CANDIDATES];
    int          fine[CANDIDATES];
    int          cross_re[CANDIDATES];
    int          cross_im[CANDIDATES];
    int          slope[CANDIDATES];
    int          advance[CANDIDATES];
    bit          overflow;
    logic [63:0] result_data[$];
    bit          result_last[$];

    // Half sums of every zoom job, lower k = 0 to 69, upper k = 70 to 138
    protected longint lower_re[CANDIDATES][ZOOM][STREAMS];
    protected longint lower_im[CANDIDATES][ZOOM][STREAMS];
    protected longint upper_re[CANDIDATES][ZOOM][STREAMS];
    protected longint upper_im[CANDIDATES][ZOOM][STREAMS];
    protected int     product_re[2][STREAMS][SUBCARRIERS];
    protected int     product_im[2][STREAMS][SUBCARRIERS];

    function new();
      root[0] = 0;
      root[1] = 0;
      window = 0;
      for (int i = 0; i < TABLE_ENTRIES; i++) begin
        table_word[i] = twiddle_word(i);
      end
    endfunction

    function void add_sample(int stream, logic [31:0] data);
      sample[stream].push_back(data);
    endfunction

    function void add_candidate(logic [11:0] beat);
      candidate_beat.push_back(beat);
    endfunction

    // --------------------------------------------------------------
    // Ingest
    // --------------------------------------------------------------

    function void ingest();
      int re0;
      int im0;
      int re1;
      int im1;
      short_error = 0;
      long_error = 0;
      for (int stream = 0; stream < STREAMS; stream++) begin
        if (sample[stream].size() < SUBCARRIERS) begin
          short_error = 1;
        end
        if (sample[stream].size() > SUBCARRIERS) begin
          long_error = 1;
        end
        for (int k = 0; k < SUBCARRIERS; k++) begin
          if (k < sample[stream].size()) begin
            product(root[0], k, sample[stream][k], re0, im0);
            product(root[1], k, sample[stream][k], re1, im1);
          end else begin
            re0 = 0;
            im0 = 0;
            re1 = 0;
            im1 = 0;
          end
          bank[stream][k] = {16'h0, im1[11:0], re1[11:0], im0[11:0], re0[11:0]};
          product_re[0][stream][k] = re0;
          product_im[0][stream][k] = im0;
          product_re[1][stream][k] = re1;
          product_im[1][stream][k] = im1;
        end
      end
    endfunction

    // --------------------------------------------------------------
    // Candidate port
    // --------------------------------------------------------------

    function void take_candidates();
      bit full;
      bit last;
      bit empty;
      stored.delete();
      dropped = 0;
      consumed = 0;
      closed = 0;
      full = 0;
      foreach (candidate_beat[i]) begin
        if (closed && !full) begin
          break;
        end
        last = candidate_beat[i][10];
        empty = candidate_beat[i][11];
        consumed++;
        if (full) begin
          dropped++;
          if (last) begin
            break;
          end
        end else if (empty && !last) begin
          dropped++;
        end else if (empty) begin
          closed = 1;
        end else begin
          stored.push_back(candidate_beat[i]);
          if (last) begin
            closed = 1;
          end else if (stored.size() == CANDIDATES) begin
            closed = 1;
            full = 1;
          end
        end
      end
    endfunction

    // --------------------------------------------------------------
    // Lane sums
    // --------------------------------------------------------------

    function void accumulate();
      logic [23:0] step;
      logic [23:0] phi;
      int          w_re[SUBCARRIERS];
      int          w_im[SUBCARRIERS];
      int          r;
      longint      sum_re;
      longint      sum_im;

      foreach (stored[c]) begin
        r = int'(stored[c][8]);
        for (int m = 0; m < ZOOM; m++) begin
          step = phase_step(frequency_index(int'(stored[c][7:0]), m - 8));
          phi = 0;
          for (int k = 0; k < SUBCARRIERS; k++) begin
            twiddle(phi, table_word, w_re[k], w_im[k]);
            phi = phi + step;
          end

          for (int stream = 0; stream < STREAMS; stream++) begin
            sum_re = 0;
            sum_im = 0;
            for (int k = 0; k < SUBCARRIERS; k++) begin
              if (k == SPLIT_FIRST) begin
                lower_re[c][m][stream] = sign_extend(sum_re, 36);
                lower_im[c][m][stream] = sign_extend(sum_im, 36);
                sum_re = 0;
                sum_im = 0;
              end
              sum_re += longint'(product_re[r][stream][k]) * w_re[k]
                      - longint'(product_im[r][stream][k]) * w_im[k];
              sum_im += longint'(product_re[r][stream][k]) * w_im[k]
                      + longint'(product_im[r][stream][k]) * w_re[k];
            end
            upper_re[c][m][stream] = sign_extend(sum_re, 36);
            upper_im[c][m][stream] = sign_extend(sum_im, 36);
          end
        end
      end
    endfunction

    // Zoom dumps carry the whole sum, which the phase accumulator makes
    // equal to the two half sums added.
    function void zoom_dump(int c, int offset, int stream, output longint re, output longint im);
      re = sign_extend(lower_re[c][offset + 8][stream] + upper_re[c][offset + 8][stream], 36);
      im = sign_extend(lower_im[c][offset + 8][stream] + upper_im[c][offset + 8][stream], 36);
    endfunction

    function void split_dump(int c, int stream, bit upper, output longint re, output longint im);
      int m;
      m = peak[c] + 8;
      re = upper ? upper_re[c][m][stream] : lower_re[c][m][stream];
      im = upper ? upper_im[c][m][stream] : lower_im[c][m][stream];
    endfunction

    // --------------------------------------------------------------
    // Combine, fit and result beats
    // --------------------------------------------------------------

    function void evaluate(int shift);
      longint d_re;
      longint d_im;
      int     t_re;
      int     t_im;
      int     l_re;
      int     l_im;
      int     best;
      logic [11:0] slope_bits;
      logic [63:0] beat;
      logic [4:0]  peak_bits;
      logic [1:0]  fine_bits;
      logic [27:0] power_bits;

      overflow = 0;
      result_data.delete();
      result_last.delete();

      foreach (stored[c]) begin

        // zoom powers
        for (int m = 0; m < ZOOM; m++) begin
          power[c][m] = 0;
          for (int stream = 0; stream < STREAMS; stream++) begin
            zoom_dump(c, m - 8, stream, d_re, d_im);
            overflow |= window_overflow(d_re, shift) | window_overflow(d_im, shift);
            t_re = window_value(d_re, shift);
            t_im = window_value(d_im, shift);
            power[c][m] += t_re * t_re + t_im * t_im;
          end
        end

        // peak and parabolic correction
        best = 0;
        for (int m = 1; m < ZOOM; m++) begin
          if (power[c][m] > power[c][best]) begin
            best = m;
          end
        end
        peak[c] = best - 8;
        fine[c] = 0;
        if (best > 0 && best < ZOOM - 1) begin
          fine[c] = fine_correction(power[c][best - 1], power[c][best], power[c][best + 1]);
        end

        // split-band cross product
        cross_re[c] = 0;
        cross_im[c] = 0;
        for (int stream = 0; stream < STREAMS; stream++) begin
          split_dump(c, stream, 0, d_re, d_im);
          overflow |= window_overflow(d_re, shift) | window_overflow(d_im, shift);
          l_re = window_value(d_re, shift);
          l_im = window_value(d_im, shift);
          split_dump(c, stream, 1, d_re, d_im);
          overflow |= window_overflow(d_re, shift) | window_overflow(d_im, shift);
          t_re = window_value(d_re, shift);
          t_im = window_value(d_im, shift);
          cross_re[c] += t_re * l_re + t_im * l_im;
          cross_im[c] += t_im * l_re - t_re * l_im;
        end

        slope_bits = cordic_slope(longint'(cross_re[c]), longint'(cross_im[c]));
        slope[c] = int'($signed(slope_bits));
        advance[c] = modulo(16 * (int'(stored[c][7:0]) % SUBCARRIERS) + 2 * peak[c] + fine[c], ADVANCES);

        // result beat
        peak_bits = 5'(peak[c]);
        fine_bits = 2'(fine[c]);
        power_bits = 28'(power[c][best]);
        beat = '0;
        beat[11:0] = 12'(advance[c]);
        beat[23:12] = slope_bits;
        beat[28:24] = 5'(c);
        beat[29] = stored[c][8];
        beat[30] = stored[c][9];
        beat[39:32] = stored[c][7:0];
        beat[44:40] = peak_bits;
        beat[46:45] = fine_bits;
        beat[63:48] = power_bits[27:12];
        result_data.push_back(beat);
        result_last.push_back(0);
      end

      if (closed && stored.size() == 0) begin
        result_data.push_back(64'h0000_0000_8000_0000);
        result_last.push_back(0);
      end
      if (closed && result_last.size() > 0) begin
        result_last[result_last.size() - 1] = 1;
      end
    endfunction

    function void compute();
      ingest();
      take_candidates();
      accumulate();
      evaluate(window);
    endfunction

    // Smallest WINDOW with no overflow. The split-band dumps depend on
    // the peak, and so on the window, which is why every shift is tried.
    function int suggest_window();
      int found;
      found = 31;
      compute();
      for (int shift = 0; shift < 32; shift++) begin
        evaluate(shift);
        if (!overflow) begin
          found = shift;
          break;
        end
      end
      evaluate(window);
      return found;
    endfunction

  endclass

  // ------------------------------------------------------------------
  // Synthetic preamble
  // ------------------------------------------------------------------

  // Each path is a root u seen with a delay in sixteenths of a coarse bin.
  // Its sample at subcarrier k is the Zadoff-Chu sequence of u (the
  // conjugate of the reference) turned by -k * delay / 2224 turns, with a
  // gain and phase drawn for every stream. Angles are kept in 1/309,136 of
  // a turn (139 * 2224) so that they are exact integers.
  class preamble_generator;

    int unsigned state;
    int          noise;
    int          path_root[$];
    int          path_delay[$];
    int          path_amplitude[$];

    function new(int unsigned seed, int noise_amplitude);
      state = (seed == 0) ? 32'h1 : seed;
      noise = noise_amplitude;
    endfunction

    // xorshift32
    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int draw_noise();
      if (noise == 0) begin
        return 0;
      end
      return int'(next() % (2 * noise + 1)) - noise;
    endfunction

    function void add_path(int u, int delay, int amplitude);
      path_root.push_back(u);
      path_delay.push_back(modulo(delay, ADVANCES));
      path_amplitude.push_back(amplitude);
    endfunction

    function void fill(occasion target);
      int  beam[$];
      int  gain[$];
      real sum_re;
      real sum_im;
      real angle;
      int  turn;
      int  xi;
      int  xq;

      for (int stream = 0; stream < STREAMS; stream++) begin
        beam.delete();
        gain.delete();
        foreach (path_root[p]) begin
          beam.push_back(int'(next() % PHASE_TURN));
          gain.push_back(path_amplitude[p] * (16 - int'(next() % 8)) / 16);
        end

        for (int k = 0; k < SUBCARRIERS; k++) begin
          sum_re = 0.0;
          sum_im = 0.0;
          foreach (path_root[p]) begin
            turn = modulo(beam[p] - zc_index(path_root[p], k) * 2224 - k * path_delay[p] * 139, PHASE_TURN);
            angle = 2.0 * PI * turn / 309136.0;
            sum_re = sum_re + gain[p] * $cos(angle);
            sum_im = sum_im + gain[p] * $sin(angle);
          end
          xi = round_real(sum_re) + draw_noise();
          xq = round_real(sum_im) + draw_noise();
          xi = (xi > 32767) ? 32767 : (xi < -32768) ? -32768 : xi;
          xq = (xq > 32767) ? 32767 : (xq < -32768) ? -32768 : xq;
          target.add_sample(stream, {xq[15:0], xi[15:0]});
        end
      end
    endfunction

  endclass

endpackage
