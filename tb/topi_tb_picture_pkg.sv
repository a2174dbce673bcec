// ----------------------------------------------------------------------------
// topi_tb_picture_pkg.sv
// Procedural source and background pictures
// ----------------------------------------------------------------------------

package topi_tb_picture_pkg;

  import topi_tb_pkg::*;

  typedef logic [29:0] pixel_t;

  typedef enum int {
    OVERLAY_LOGO,
    OVERLAY_LABEL,
    OVERLAY_TICKER,
    OVERLAY_CAPTION,
    OVERLAY_DOTS
  } overlay_kind_t;

  // Rectangle from (x0, y0) up to but not including (x1, y1)
  typedef struct {
    overlay_kind_t kind;
    int            x0;
    int            y0;
    int            x1;
    int            y1;
    int            vector;
    int            scale;
    int            seed;
  } overlay_t;

  // Glyphs are 5x7 cells with a one-cell gap, drawn at a scale of 1 or 2
  localparam int GLYPH_CELLS  = 6;
  localparam int GLYPH_ROWS   = 7;

  // Overlay colours
  localparam int TEXT_LUMA    = 940;
  localparam int LOGO_LUMA    = 70;
  localparam int LOGO_BLUE    = 560;
  localparam int LOGO_RED     = 500;
  localparam int TICKER_LUMA  = 150;
  localparam int TICKER_BLUE  = 660;
  localparam int TICKER_RED   = 420;
  localparam int FLAT_LUMA    = 500;
  localparam int DOT_LUMA     = 510;
  localparam int DOT_PITCH    = 32;

  function automatic int clip10(int value);
    return (value < 0) ? 0 : (value > 1023) ? 1023 : value;
  endfunction

  function automatic pixel_t make_pixel(int luma, int blue, int red);
    pixel_t result;
    result[9:0]   = 10'(clip10(luma));
    result[19:10] = 10'(clip10(blue));
    result[29:20] = 10'(clip10(red));
    return result;
  endfunction

  function automatic pixel_t average(pixel_t a, pixel_t b);
    pixel_t result;
    for (int c = 0; c < 3; c++) begin
      result[10*c +: 10] = 10'((int'(a[10*c +: 10]) + int'(b[10*c +: 10]) + 1) >> 1);
    end
    return result;
  endfunction

  function automatic int floor_div(int a, int b);
    return (a >= 0) ? a / b : -((-a + b - 1) / b);
  endfunction

  // Character codes below 7 are spaces, so text falls into words
  function automatic bit glyph_bit(int seed, int character, int column, int row);
    int code;
    if (column < 0 || column >= 5 || row < 0 || row >= 7) begin
      return 1'b0;
    end
    code = int'(hash(seed, character, 17) % 48);
    if (code < 7) begin
      return 1'b0;
    end
    return (hash(code, column, row, 5) % 100) < 46;
  endfunction

  // ==========================================================================
  // Scene
  // ==========================================================================

  class scene;

    int       width;
    int       height;
    int       seed;
    int       pan;
    bit       noise;
    overlay_t overlays[$];

    // Source frames already drawn, kept because the next frame of one
    // output frame is the previous frame of the one after it
    int       drawn_index[2];
    pixel_t   drawn[2][];

    function new(int width, int height, int seed = 1, int pan = 0, bit noise = 1'b0);
      this.width       = width;
      this.height      = height;
      this.seed        = seed;
      this.pan         = pan;
      this.noise       = noise;
      this.drawn_index = '{-1000, -1000};
    endfunction

    function void add(overlay_kind_t kind, int x0, int y0, int x1, int y1, int vector = 0, int scale = 2);
      overlay_t item;
      item.kind   = kind;
      item.scale  = scale;
      item.x0     = x0;
      item.y0     = y0;
      item.x1     = x1;
      item.y1     = y1;
      item.vector = vector;
      item.seed   = int'(hash(seed, overlays.size(), 99));
      overlays.push_back(item);
      drawn_index = '{-1000, -1000};
    endfunction

    function void add_logo(int x0, int y0, int x1, int y1);
      add(OVERLAY_LOGO, x0, y0, x1, y1);
    endfunction

    // Text on the ticker's colour with no border, static
    function void add_label(int x0, int y0, int x1, int y1, int scale = 2);
      add(OVERLAY_LABEL, x0, y0, x1, y1, 0, scale);
    endfunction

    function void add_ticker(int x0, int y0, int x1, int y1, int vector, int scale = 2);
      add(OVERLAY_TICKER, x0, y0, x1, y1, vector, scale);
    endfunction

    function void add_caption(int x0, int y0, int x1, int y1, int vector);
      add(OVERLAY_CAPTION, x0, y0, x1, y1, vector);
    endfunction

    // Flat area with one faint dot every 32 pixels, moving by vector. Its
    // best score is exactly 0 and its second best only one or two dots.
    function void add_dots(int x0, int y0, int x1, int y1, int vector);
      add(OVERLAY_DOTS, x0, y0, x1, y1, vector);
    endfunction

    // Smooth shading with a finer texture and a little grain
    function pixel_t texture(real x, int y);
      real u;
      real v;
      real luma;
      real blue;
      real red;
      int  grain;
      u     = x;
      v     = real'(y);
      luma  = 430.0 + 150.0 * $sin(0.0093 * u + 0.0041 * v);
      luma += 70.0 * $sin(0.041 * u - 0.027 * v + 1.3) * $cos(0.019 * v);
      luma += 24.0 * $sin(0.17 * u + 2.0 * $sin(0.045 * v));
      blue  = 512.0 + 70.0 * $sin(0.0061 * u + 0.013 * v + 0.5);
      red   = 512.0 + 55.0 * $cos(0.0077 * u - 0.0090 * v);
      grain = int'(hash(seed, $rtoi($floor(u)) + 4096, y, 3) % 7) - 3;
      return make_pixel($rtoi(luma) + grain, $rtoi(blue), $rtoi(red));
    endfunction

    // Glyph stroke at text position u along the line. As many whole text
    // rows as fit are centred in the item, each with its own characters.
    function bit text_bit(overlay_t item, int u, int y);
      int pitch;
      int row_pitch;
      int rows;
      int offset;
      int row;
      pitch     = GLYPH_CELLS * item.scale;
      row_pitch = (GLYPH_ROWS + 1) * item.scale;
      rows      = (item.y1 - item.y0) / row_pitch;
      rows      = (rows < 1) ? 1 : rows;
      offset    = y - item.y0 - (item.y1 - item.y0 - rows * row_pitch + item.scale) / 2;
      row       = floor_div(offset, row_pitch);
      if (row < 0 || row >= rows) begin
        return 1'b0;
      end
      return glyph_bit(item.seed, floor_div(u, pitch) + 4096 * row, (u - pitch * floor_div(u, pitch)) / item.scale,
                       (offset - row * row_pitch) / item.scale);
    endfunction

    function pixel_t overlay_pixel(overlay_t item, int n, int x, int y);
      pixel_t text;
      text = make_pixel(TEXT_LUMA, 512, 512);
      case (item.kind)
        OVERLAY_LOGO: begin
          if (x < item.x0 + 2 || x >= item.x1 - 2 || y < item.y0 + 2 || y >= item.y1 - 2) begin
            return text;
          end
          return (x >= item.x0 + 4 && text_bit(item, x - item.x0 - 4, y)) ? text : make_pixel(LOGO_LUMA, LOGO_BLUE, LOGO_RED);
        end
        OVERLAY_LABEL: begin
          return text_bit(item, x - item.x0, y) ? text : make_pixel(TICKER_LUMA, TICKER_BLUE, TICKER_RED);
        end
        OVERLAY_TICKER: begin
          return text_bit(item, x - item.x0 - item.vector * n, y) ? text : make_pixel(TICKER_LUMA, TICKER_BLUE, TICKER_RED);
        end
        OVERLAY_DOTS: begin
          return make_pixel(((x - item.x0 - item.vector * n) % DOT_PITCH == 0) ? DOT_LUMA : FLAT_LUMA, 512, 512);
        end
        default: begin
          return pixel_t'(hash(item.seed, x - item.vector * n + 8192, y, 11));
        end
      endcase
    endfunction

    // Source frame n at (x, y), x clamped to the line
    function pixel_t source(int n, int x, int y);
      pixel_t value;
      x = (x < 0) ? 0 : (x >= width) ? width - 1 : x;
      if (noise) begin
        value = pixel_t'(hash(seed, n + 1000, x, y));
      end else begin
        value = texture(real'(x - pan * n), y);
      end
      foreach (overlays[i]) begin
        if (x >= overlays[i].x0 && x < overlays[i].x1 && y >= overlays[i].y0 && y < overlays[i].y1) begin
          value = overlay_pixel(overlays[i], n, x, y);
        end
      end
      return value;
    endfunction

    // Background between source frames n and n + 1, compensated for the pan.
    // Overlays are dragged along with the pan and ghost, as an interpolator
    // that ignores them would leave them.
    function pixel_t interpolated(int n, int x, int y);
      int back;
      if (noise) begin
        return pixel_t'(hash(seed ^ 32'h5A5A_0F0F, n + 1000, x, y));
      end
      foreach (overlays[i]) begin
        if (x >= overlays[i].x0 && x < overlays[i].x1 && y >= overlays[i].y0 && y < overlays[i].y1) begin
          back = floor_div(pan, 2);
          return average(source(n, x - back, y), source(n + 1, x + pan - back, y));
        end
      end
      return texture(real'(x) - real'(pan) * (real'(n) + 0.5), y);
    endfunction

    function void draw(int n, int slot);
      drawn[slot] = new[width * height];
      for (int y = 0; y < height; y++) begin
        for (int x = 0; x < width; x++) begin
          drawn[slot][y * width + x] = source(n, x, y);
        end
      end
      drawn_index[slot] = n;
    endfunction

    // Frame pair n, n + 1 and its background, as beats of the ports
    function void render(int n, output logic [59:0] prev[], output logic [59:0] next[], output logic [59:0] bg[]);
      int previous_slot;
      int next_slot;
      int beats;
      int x;
      int y;
      previous_slot = (drawn_index[0] == n) ? 0 : (drawn_index[1] == n) ? 1 : -1;
      if (previous_slot < 0) begin
        previous_slot = (drawn_index[0] == n + 1) ? 1 : 0;
        draw(n, previous_slot);
      end
      next_slot = 1 - previous_slot;
      if (drawn_index[next_slot] != n + 1) begin
        draw(n + 1, next_slot);
      end
      beats = width * height / 2;
      prev  = new[beats];
      next  = new[beats];
      bg    = new[beats];
      for (int i = 0; i < beats; i++) begin
        y       = (2 * i) / width;
        x       = (2 * i) % width;
        prev[i] = {drawn[previous_slot][y * width + x + 1], drawn[previous_slot][y * width + x]};
        next[i] = {drawn[next_slot][y * width + x + 1], drawn[next_slot][y * width + x]};
        bg[i]   = {interpolated(n, x + 1, y), interpolated(n, x, y)};
      end
    endfunction

  endclass

endpackage
