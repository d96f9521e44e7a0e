// Scene data, result bookkeeping and link codes shared by the testbench models.
`timescale 1ps/1ps
package tb_pkg;

  // TIME BASE
  localparam longint REF_PERIOD = 33600;   // ps, every derived clock is a whole number of ps
  localparam longint REF_OFFSET = 16800;   // ps, time of reference edge 0
  localparam longint BIT_PERIOD = 2400;    // ADC bit, 14 per sample
  localparam int     SAMPLE_BITS = 14;

  function automatic longint edge_time(longint n);
    return REF_OFFSET + n * REF_PERIOD;
  endfunction

  function automatic longint sample_at(longint t);
    if (t < REF_OFFSET) return -1;
    return (t - REF_OFFSET) / REF_PERIOD;
  endfunction

  // RESULTS
  int    errors;
  int    notes;
  string first_error = "";
  int    max_error_lines = 40;

  function automatic void fail(string msg);
    if (errors == 0) first_error = msg;
    errors++;
    if (errors <= max_error_lines)
      $display("[%0t ps] ERROR %s", $time, msg);
    else if (errors == max_error_lines + 1)
      $display("[%0t ps] ERROR further errors not printed", $time);
  endfunction

  function automatic void note(string msg);
    notes++;
    $display("[%0t ps] %s", $time, msg);
  endfunction

  // PLUSARG FUNCTIONS
  function automatic int arg_int(string name, int fallback);
    int value;
    if ($value$plusargs({name, "=%d"}, value)) return value;
    return fallback;
  endfunction

  function automatic string arg_str(string name, string fallback);
    string value;
    if ($value$plusargs({name, "=%s"}, value)) return value;
    return fallback;
  endfunction

  // SEEDED RANDOM
  // xorshift32, so that a scene seed gives the same board on every simulator
  function automatic int unsigned rand_next(ref int unsigned state);
    int unsigned x;
    x = (state == 0) ? 32'h9E3779B9 : state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    state = x;
    return x;
  endfunction

  function automatic int rand_range(ref int unsigned state, input int low, input int high);
    return low + int'(rand_next(state) % int'(high - low + 1));
  endfunction

  // CRC-32 (IEEE 802.3, reflected, as zlib)
  function automatic logic [31:0] crc32_byte(logic [31:0] crc, logic [7:0] data);
    logic [31:0] c;
    c = crc ^ {24'd0, data};
    for (int k = 0; k < 8; k++)
      c = c[0] ? ((c >> 1) ^ 32'hEDB88320) : (c >> 1);
    return c;
  endfunction

  function automatic logic [31:0] crc32_words(const ref logic [31:0] words[$], input int count);
    logic [31:0] c;
    c = 32'hFFFFFFFF;
    for (int w = 0; w < count; w++)
      for (int b = 3; b >= 0; b--)
        c = crc32_byte(c, words[w][8*b +: 8]);
    return ~c;
  endfunction

  function automatic logic [31:0] crc32_bytes(const ref byte unsigned data[$], input int first, input int count);
    logic [31:0] c;
    c = 32'hFFFFFFFF;
    for (int k = first; k < first + count; k++)
      c = crc32_byte(c, data[k]);
    return ~c;
  endfunction

  // 8B/10B CODE
  // Codes are held with bit a in bit 9, so bit 9 is sent first.
  localparam logic [5:0] CODE6 [32] = '{
    6'b100111, 6'b011101, 6'b101101, 6'b110001, 6'b110101, 6'b101001, 6'b011001, 6'b111000,
    6'b111001, 6'b100101, 6'b010101, 6'b110100, 6'b001101, 6'b101100, 6'b011100, 6'b010111,
    6'b011011, 6'b100011, 6'b010011, 6'b110010, 6'b001011, 6'b101010, 6'b011010, 6'b111010,
    6'b110011, 6'b100110, 6'b010110, 6'b110110, 6'b001110, 6'b101110, 6'b011110, 6'b101011};
  localparam logic [3:0] CODE4 [8] = '{
    4'b1011, 4'b1001, 4'b0101, 4'b1100, 4'b1101, 4'b1010, 4'b0110, 4'b1110};
  localparam logic [7:0] K_BYTES [12] = '{
    8'h1C, 8'h3C, 8'h5C, 8'h7C, 8'h9C, 8'hBC, 8'hDC, 8'hFC, 8'hF7, 8'hFB, 8'hFD, 8'hFE};
  localparam logic [9:0] K_CODES [12] = '{
    10'b0011110100, 10'b0011111001, 10'b0011110101, 10'b0011110011,
    10'b0011110010, 10'b0011111010, 10'b0011110110, 10'b0011111000,
    10'b1110101000, 10'b1101101000, 10'b1011101000, 10'b0111101000};

  function automatic int ones(logic [9:0] v, int width);
    int n;
    n = 0;
    for (int k = 0; k < width; k++) n += int'(v[k]);
    return n;
  endfunction

  // rd is 1 for positive running disparity; returns 10'h3FF... never, k_ok reports a bad K byte
  function automatic logic [9:0] encode_8b10b(logic [7:0] data, bit k, ref bit rd, output bit k_ok);
    logic [5:0] c6;
    logic [3:0] c4;
    logic [9:0] code;
    int x, y;
    k_ok = 1'b1;
    if (k) begin
      k_ok = 1'b0;
      code = '0;
      for (int i = 0; i < 12; i++)
        if (K_BYTES[i] == data) begin
          code = rd ? ~K_CODES[i] : K_CODES[i];
          k_ok = 1'b1;
        end
      if (ones(code, 10) != 5) rd = ~rd;
      return code;
    end
    x = int'(data[4:0]);
    y = int'(data[7:5]);
    c6 = CODE6[x];
    if (rd && (ones({4'd0, c6}, 6) != 3 || x == 7)) c6 = ~c6;
    if (ones({4'd0, c6}, 6) > 3) rd = 1'b1;
    else if (ones({4'd0, c6}, 6) < 3) rd = 1'b0;
    c4 = CODE4[y];
    if (y == 7 && ((!rd && (x == 17 || x == 18 || x == 20)) || (rd && (x == 11 || x == 13 || x == 14))))
      c4 = 4'b0111;
    if (rd && (ones({6'd0, c4}, 4) != 2 || y == 3)) c4 = ~c4;
    if (ones({6'd0, c4}, 4) > 2) rd = 1'b1;
    else if (ones({6'd0, c4}, 4) < 2) rd = 1'b0;
    return {c6, c4};
  endfunction

  // decode table: bit 10 valid, bit 9 control, bit 8 next disparity, 7:0 byte
  logic [10:0] dec_table [2][1024];
  bit dec_ready;

  function automatic void build_decoder();
    bit rd, k_ok;
    logic [9:0] code;
    for (int r = 0; r < 2; r++)
      for (int c = 0; c < 1024; c++) dec_table[r][c] = '0;
    for (int r = 0; r < 2; r++) begin
      for (int d = 0; d < 256; d++) begin
        rd = bit'(r);
        code = encode_8b10b(8'(d), 1'b0, rd, k_ok);
        dec_table[r][code] = {1'b1, 1'b0, rd, 8'(d)};
      end
      for (int i = 0; i < 12; i++) begin
        rd = bit'(r);
        code = encode_8b10b(K_BYTES[i], 1'b1, rd, k_ok);
        if (k_ok) dec_table[r][code] = {1'b1, 1'b1, rd, K_BYTES[i]};
      end
    end
    dec_ready = 1'b1;
  endfunction

  // status: 0 good, 1 disparity error (valid for the other disparity), 2 not a code
  function automatic int decode_8b10b(logic [9:0] code, ref bit rd, output logic [7:0] data, output bit k);
    logic [10:0] entry;
    if (!dec_ready) build_decoder();
    entry = dec_table[rd][code];
    data = entry[7:0];
    k = entry[9];
    if (entry[10]) begin
      rd = entry[8];
      return 0;
    end
    entry = dec_table[!rd][code];
    data = entry[7:0];
    k = entry[9];
    if (entry[10]) begin
      rd = entry[8];
      return 1;
    end
    return 2;
  endfunction

  // SCENE DATA
  string scene_dir = "";
  bit    scene_loaded;
  logic [335:0] samples[$];
  int    adc_cfg[string];

  typedef enum int { EV_TRIG, EV_WR, EV_RD, EV_REF_LOSS, EV_FCO_LOSS, EV_SLIP, EV_SCLK_STOP, EV_RESET, EV_FIRST,
                     EV_TRAINING, EV_END } event_kind_t;

  typedef struct {
    longint      sample;
    event_kind_t kind;
    int          chip;          // fco_loss, slip, sclk_stop; CONTROL bit for reset
    longint      duration;
    int          phase;         // sclk_stop: bit-clock edges before the first frame after it
    logic [23:0] addr;
    logic [31:0] data;
    logic [2:0]  status;
    int          line;
    longint      cut_at;        // reset tied to the start of expected record cut_at (from 0), or -1
    longint      cut_wait;      // samples from that start to the reset
    logic [31:0] mask;          // read data compared (rd, first and cut)
    bit          write;
    bit          at_start;      // first-cycle access on the edge that starts the reset (cut)
  } scene_event_t;

  scene_event_t events[$];
  longint end_sample = -1;

  typedef struct {
    byte unsigned kind;         // "L" or "G"
    bit           full;
    logic [31:0]  words[$];
    int           line;
  } record_t;

  record_t expected[$];

  function automatic string join_path(string file);
    return {scene_dir, "/", file};
  endfunction

  function automatic int domain_bit(string name);
    case (name)
      "proc":  return 0;
      "rec":   return 1;
      "adc_a": return 2;
      "adc_b": return 3;
      "adc_c": return 4;
      "eth":   return 5;           // not a CONTROL bit: the board oscillator stops
      default: return -1;
    endcase
  endfunction

  function automatic int chip_index(string name);
    case (name)
      "0", "a", "A": return 0;
      "1", "b", "B": return 1;
      "2", "c", "C": return 2;
      default:       return -1;
    endcase
  endfunction

  function automatic bit split_words(string text, ref string tokens[$]);
    string word;
    tokens.delete();
    word = "";
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] == " " || text[i] == "\t" || text[i] == "\n" || text[i] == "\r") begin
        if (word.len() > 0) tokens.push_back(word);
        word = "";
      end else begin
        word = {word, string'(text[i])};
      end
    end
    if (word.len() > 0) tokens.push_back(word);
    return tokens.size() > 0;
  endfunction

  function automatic bit hex_value(string text, output logic [63:0] value);
    logic [3:0] nibble;
    value = '0;
    if (text.len() == 0 || text.len() > 16) return 1'b0;
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] >= "0" && text[i] <= "9") nibble = 4'(int'(text[i]) - "0");
      else if (text[i] >= "a" && text[i] <= "f") nibble = 4'(int'(text[i]) - "a" + 10);
      else if (text[i] >= "A" && text[i] <= "F") nibble = 4'(int'(text[i]) - "A" + 10);
      else return 1'b0;
      value = {value[59:0], nibble};
    end
    return 1'b1;
  endfunction

  function automatic bit dec_value(string text, output longint value);
    bit negative;
    int start;
    value = 0;
    negative = 1'b0;
    start = 0;
    if (text.len() == 0) return 1'b0;
    if (text[0] == "-") begin
      negative = 1'b1;
      start = 1;
      if (text.len() == 1) return 1'b0;
    end
    for (int i = start; i < text.len(); i++) begin
      int digit;
      if (text[i] < "0" || text[i] > "9") return 1'b0;
      digit = int'(text[i]) - 48;
      value = value * 10 + longint'(digit);
    end
    if (negative) value = -value;
    return 1'b1;
  endfunction

  function automatic void load_samples();
    int fd, line;
    string text;
    string tokens[$];
    logic [335:0] value;
    logic [3:0] nibble;
    bit bad;
    fd = $fopen(join_path("samples.hex"), "r");
    if (fd == 0) begin
      fail("cannot open samples.hex");
      return;
    end
    line = 0;
    while ($fgets(text, fd) > 0) begin
      line++;
      if (!split_words(text, tokens)) continue;
      bad = (tokens.size() != 1) || (tokens[0].len() != 84);
      value = '0;
      if (!bad)
        for (int i = 0; i < 84; i++) begin
          byte c;
          c = tokens[0][i];
          if (c >= "0" && c <= "9") nibble = 4'(int'(c) - "0");
          else if (c >= "a" && c <= "f") nibble = 4'(int'(c) - "a" + 10);
          else if (c >= "A" && c <= "F") nibble = 4'(int'(c) - "A" + 10);
          else begin
            bad = 1'b1;
            nibble = '0;
          end
          value = {value[331:0], nibble};
        end
      if (bad) begin
        fail($sformatf("samples.hex line %0d does not hold 84 hex digits", line));
        break;
      end
      samples.push_back(value);
    end
    $fclose(fd);
  endfunction

  function automatic void load_adc();
    int fd, line;
    string text;
    string tokens[$];
    longint value;
    string keys[10] = '{"latency", "skew_ps_a", "skew_ps_b", "skew_ps_c", "start_phase_a",
                        "start_phase_b", "start_phase_c", "drift_ps", "seed", ""};
    fd = $fopen(join_path("adc.txt"), "r");
    if (fd == 0) begin
      fail("cannot open adc.txt");
      return;
    end
    line = 0;
    while ($fgets(text, fd) > 0) begin
      line++;
      if (!split_words(text, tokens)) continue;
      if (tokens[0][0] == "#") continue;
      if (tokens.size() != 2 || !dec_value(tokens[1], value)) begin
        fail($sformatf("adc.txt line %0d not understood: %s", line, text));
        continue;
      end
      adc_cfg[tokens[0]] = int'(value);
    end
    $fclose(fd);
    for (int i = 0; i < 9; i++)
      if (!adc_cfg.exists(keys[i])) fail($sformatf("adc.txt has no %s", keys[i]));
  endfunction

  function automatic void load_events();
    int fd, line;
    string text;
    string tokens[$];
    scene_event_t ev;
    logic [63:0] hex;
    longint value;
    bit bad;
    fd = $fopen(join_path("events.txt"), "r");
    if (fd == 0) begin
      fail("cannot open events.txt");
      return;
    end
    line = 0;
    while ($fgets(text, fd) > 0) begin
      line++;
      if (!split_words(text, tokens)) continue;
      if (tokens[0][0] == "#") continue;
      ev = '{sample: 0, kind: EV_TRIG, chip: 0, duration: 0, phase: 0, addr: '0, data: '0, status: '0, line: line,
             cut_at: -1, cut_wait: 0, mask: '0, write: 1'b0, at_start: 1'b0};
      bad = !dec_value(tokens[0], ev.sample) || tokens.size() < 2;
      if (!bad) begin
        case (tokens[1])
          "trig": bad = tokens.size() != 2;
          "end": begin
            ev.kind = EV_END;
            bad = tokens.size() != 2;
          end
          "wr": begin
            ev.kind = EV_WR;
            bad = tokens.size() < 4 || tokens.size() > 5;
            if (!bad) begin
              bad = !hex_value(tokens[2], hex);
              ev.addr = hex[23:0];
              bad |= !hex_value(tokens[3], hex);
              ev.data = hex[31:0];
              if (tokens.size() == 5) begin
                bad |= !hex_value(tokens[4], hex);
                ev.status = hex[2:0];
              end
            end
          end
          "rd": begin
            ev.kind = EV_RD;
            ev.mask = '1;
            bad = tokens.size() < 5 || tokens.size() > 6;
            if (!bad) begin
              bad = !hex_value(tokens[2], hex);
              ev.addr = hex[23:0];
              bad |= !hex_value(tokens[3], hex);
              ev.data = hex[31:0];
              bad |= !hex_value(tokens[4], hex);
              ev.status = hex[2:0];
              if (tokens.size() == 6) begin
                bad |= !hex_value(tokens[5], hex);
                ev.mask = hex[31:0];
              end
            end
          end
          "ref_loss": begin
            ev.kind = EV_REF_LOSS;
            bad = tokens.size() != 3 || !dec_value(tokens[2], ev.duration);
          end
          "fco_loss": begin
            ev.kind = EV_FCO_LOSS;
            bad = tokens.size() != 4 || !dec_value(tokens[3], ev.duration);
            if (!bad) ev.chip = chip_index(tokens[2]);
            bad |= ev.chip < 0;
          end
          "sclk_stop": begin
            longint phase;
            ev.kind = EV_SCLK_STOP;
            bad = tokens.size() != 5 || !dec_value(tokens[3], ev.duration) || !dec_value(tokens[4], phase);
            if (!bad) begin
              ev.chip = chip_index(tokens[2]);
              ev.phase = int'(phase);
            end
            bad |= ev.chip < 0 || ev.duration <= 0 || phase < 0 || phase >= SAMPLE_BITS;
          end
          // <sample> slip|training <chip>
          "slip", "training": begin
            ev.kind = tokens[1] == "slip" ? EV_SLIP : EV_TRAINING;
            bad = tokens.size() != 3;
            if (!bad) ev.chip = chip_index(tokens[2]);
            bad |= ev.chip < 0;
          end
          "reset": begin
            ev.kind = EV_RESET;
            bad = !(tokens.size() == 4 || tokens.size() == 6) || !dec_value(tokens[3], ev.duration);
            if (!bad && tokens.size() == 6) bad = !dec_value(tokens[4], ev.cut_at) || !dec_value(tokens[5], ev.cut_wait);
            if (!bad) ev.chip = domain_bit(tokens[2]);
            bad |= ev.chip < 0;
          end
          // <sample> first|cut <domain> rd|wr <address> <data> <mask> <status>
          "first", "cut": begin
            ev.kind = EV_FIRST;
            ev.at_start = tokens[1] == "cut";
            bad = tokens.size() != 8 || !(tokens[3] == "rd" || tokens[3] == "wr");
            if (!bad) begin
              ev.chip = domain_bit(tokens[2]);
              ev.write = tokens[3] == "wr";
              bad = ev.chip < 0 || !hex_value(tokens[4], hex);
              ev.addr = hex[23:0];
              bad |= !hex_value(tokens[5], hex);
              ev.data = hex[31:0];
              bad |= !hex_value(tokens[6], hex);
              ev.mask = hex[31:0];
              bad |= !hex_value(tokens[7], hex);
              ev.status = hex[2:0];
            end
          end
          default: bad = 1'b1;
        endcase
      end
      if (!bad && events.size() > 0 && ev.sample < events[$].sample) begin
        fail($sformatf("events.txt line %0d is out of sample order", line));
        continue;
      end
      if (bad) begin
        fail($sformatf("events.txt line %0d not understood: %s", line, text));
        continue;
      end
      if (ev.kind == EV_END && end_sample < 0) end_sample = ev.sample;
      events.push_back(ev);
    end
    $fclose(fd);
    if (end_sample < 0) fail("events.txt has no end event");
  endfunction

  function automatic void load_expected();
    int fd, line;
    string text;
    string tokens[$];
    record_t rec;
    logic [63:0] hex;
    bit bad;
    fd = $fopen(join_path("expected.txt"), "r");
    if (fd == 0) begin
      fail("cannot open expected.txt");
      return;
    end
    line = 0;
    while ($fgets(text, fd) > 0) begin
      line++;
      if (!split_words(text, tokens)) continue;
      if (tokens[0][0] == "#") continue;
      rec.words.delete();
      rec.line = line;
      bad = tokens.size() < 4 || !(tokens[0] == "L" || tokens[0] == "G")
            || !(tokens[1] == "full" || tokens[1] == "header");
      if (!bad) begin
        rec.kind = tokens[0][0];
        rec.full = tokens[1] == "full";
        for (int i = 2; i < tokens.size(); i++) begin
          bad |= tokens[i].len() != 8 || !hex_value(tokens[i], hex);
          rec.words.push_back(hex[31:0]);
        end
      end
      if (bad) begin
        fail($sformatf("expected.txt line %0d not understood", line));
        continue;
      end
      expected.push_back(rec);
    end
    $fclose(fd);
  endfunction

  function automatic void load_scene(string dir);
    scene_dir = dir;
    load_adc();
    load_events();
    load_expected();
    load_samples();
    index_events();
    $display("[%0t ps] scene %s: %0d samples, %0d events, %0d expected records, end at sample %0d",
             $time, dir, samples.size(), events.size(), expected.size(), end_sample);
    scene_loaded = 1'b1;
  endfunction

  // TIMING EVENT QUERIES
  // Kept apart from the bus events, which can number many thousands.
  scene_event_t losses[$];
  scene_event_t slips[$];

  function automatic void index_events();
    foreach (events[i])
      if (events[i].kind inside {EV_REF_LOSS, EV_FCO_LOSS, EV_SCLK_STOP}) losses.push_back(events[i]);
      else if (events[i].kind == EV_SLIP) slips.push_back(events[i]);
  endfunction

  function automatic bit ref_lost(longint n);
    foreach (losses[i])
      if (losses[i].kind == EV_REF_LOSS && n >= losses[i].sample && n < losses[i].sample + losses[i].duration)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit fco_lost(int chip, longint n);
    foreach (losses[i])
      if (losses[i].kind == EV_FCO_LOSS && losses[i].chip == chip
          && n >= losses[i].sample && n < losses[i].sample + losses[i].duration)
        return 1'b1;
    return 1'b0;
  endfunction

  // the sclk_stop event whose stop covers frame start n, or -1
  function automatic int sclk_stop_at(int chip, longint n);
    foreach (losses[i])
      if (losses[i].kind == EV_SCLK_STOP && losses[i].chip == chip
          && n >= losses[i].sample && n < losses[i].sample + losses[i].duration)
        return i;
    return -1;
  endfunction

  function automatic int slips_before(int chip, longint n);
    int count;
    count = 0;
    foreach (slips[i])
      if (slips[i].chip == chip && slips[i].sample <= n) count++;
    return count;
  endfunction

  // 14-bit value k of sample n (k = 2*element + q), zero outside the file
  function automatic logic [13:0] sample_value(longint n, int k);
    if (n < 0 || n >= longint'(samples.size())) return '0;
    return samples[n][335 - 14*k -: 14];
  endfunction

  // LINK STATE
  // The recorder link may drop while its domain is held in reset or the reference is gone, and
  // for link_grace after either ends, which covers PLL relock and the link restart.
  bit     rec_held;
  longint rec_released = -1;    // ps
  longint link_grace = 200_000_000;

  function automatic bit link_excused(longint t);
    if (rec_held) return 1'b1;
    if (rec_released >= 0 && t < rec_released + link_grace) return 1'b1;
    foreach (losses[i])
      if (losses[i].kind == EV_REF_LOSS && t >= edge_time(losses[i].sample)
          && t < edge_time(losses[i].sample + losses[i].duration) + link_grace)
        return 1'b1;
    return 1'b0;
  endfunction

  // CLOCK PUBLISHED BY THE USRMCLK MODEL
  logic flash_mclk;

endpackage
