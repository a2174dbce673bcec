// ----------------------------------------------------------------------------
// topi_model_pkg.sv
// Frame-level reference model of Topi-OVL
// ----------------------------------------------------------------------------

package topi_model_pkg;

  import topi_pkg::*;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int MAX_WIDTH     = 1920;
  localparam int MAX_HEIGHT    = 1080;
  localparam int BLOCK_ROWS    = MAX_HEIGHT / 8;
  localparam int BLOCK_COLUMNS = MAX_WIDTH / 8;
  localparam int TILE_ROWS     = (MAX_HEIGHT + 31) / 32;
  localparam int TILE_COLUMNS  = MAX_WIDTH / 32;
  localparam int SEGMENT_WIDTH = 32;
  localparam int MAX_SHIFTS    = 41;
  localparam int NO_VOTE       = -1;

  class topi_model;

    // ------------------------------------------------------------------------
    // Stored state
    // ------------------------------------------------------------------------

    int          shifts;
    int          range;

    // Entries are kept as the memories hold them, {layer, conf} and {layer, conf, vec}
    logic [5:0]  block_state [BLOCK_ROWS][BLOCK_COLUMNS];
    logic [11:0] tile_state  [TILE_ROWS][TILE_COLUMNS];
    bit          state_valid;
    bit          size_known;
    int          previous_width;
    int          previous_height;

    // ------------------------------------------------------------------------
    // Frame working set
    // ------------------------------------------------------------------------

    config_t     frame_config;
    int          width;
    int          height;
    int          segments;

    // State as read by compositing, so every write of this frame stays invisible to it
    logic [5:0]  block_read  [BLOCK_ROWS][BLOCK_COLUMNS];
    logic [11:0] tile_read   [TILE_ROWS][TILE_COLUMNS];

    logic [59:0] prev_beats  [];
    logic [59:0] next_beats  [];
    logic [59:0] bg_beats    [];
    logic [59:0] out_beats   [];

    // Current line, component 0 is Y, 1 is Cb, 2 is Cr
    int          prev_line   [3][MAX_WIDTH];
    int          next_line   [3][MAX_WIDTH];
    int          bg_line     [3][MAX_WIDTH];

    // Block row accumulators
    int          edges       [BLOCK_COLUMNS];
    int          statics     [BLOCK_COLUMNS];
    int          scrolls     [BLOCK_COLUMNS];

    // Tile row accumulators
    int          candidate   [TILE_COLUMNS];
    int          count       [TILE_COLUMNS];
    int          tile_votes  [TILE_COLUMNS];

    // Results of the last frame
    int          votes       [MAX_HEIGHT * TILE_COLUMNS];
    logic [7:0]  alphas      [MAX_HEIGHT * MAX_WIDTH];

    // ------------------------------------------------------------------------
    // Construction and invalidation
    // ------------------------------------------------------------------------

    function new(int search_shifts = 33);
      if (search_shifts < 25 || search_shifts > MAX_SHIFTS || search_shifts % 2 == 0)
        $error("topi_model: search_shifts %0d is not odd within 25..41", search_shifts);
      shifts     = search_shifts;
      range      = (search_shifts - 1) / 2;
      size_known = 0;
      width      = 0;
      height     = 0;
      segments   = 0;
      invalidate();
    endfunction

    // Clearing the entries stands in for reading them as zero. The next frame rewrites all of them.
    function void invalidate();
      state_valid = 0;
      for (int br = 0; br < BLOCK_ROWS; br++)
        for (int c = 0; c < BLOCK_COLUMNS; c++)
          block_state[br][c] = '0;
      for (int tr = 0; tr < TILE_ROWS; tr++)
        for (int t = 0; t < TILE_COLUMNS; t++)
          tile_state[tr][t] = '0;
    endfunction

    // Same legalisation as a register write of width and height
    static function config_t legal_config(config_t cfg);
      config_t result;
      result              = cfg;
      result.width[4:0]   = '0;
      result.height[2:0]  = '0;
      if (result.width < 64)
        result.width = 11'd64;
      if (result.width > 1920)
        result.width = 11'd1920;
      if (result.height < 16)
        result.height = 11'd16;
      if (result.height > 1080)
        result.height = 11'd1080;
      return result;
    endfunction

    // ------------------------------------------------------------------------
    // Pixel access
    // ------------------------------------------------------------------------

    function int clamp(int p);
      if (p < 0)
        return 0;
      if (p > width - 1)
        return width - 1;
      return p;
    endfunction

    function int absolute(int value);
      return (value < 0) ? -value : value;
    endfunction

    function void load_line(int y);
      logic [59:0] prev_beat;
      logic [59:0] next_beat;
      logic [59:0] bg_beat;
      for (int j = 0; j < width / 2; j++) begin
        prev_beat = prev_beats[y * (width / 2) + j];
        next_beat = next_beats[y * (width / 2) + j];
        bg_beat   = bg_beats[y * (width / 2) + j];
        for (int i = 0; i < 3; i++) begin
          prev_line[i][2 * j]     = int'(prev_beat[10 * i +: 10]);
          prev_line[i][2 * j + 1] = int'(prev_beat[30 + 10 * i +: 10]);
          next_line[i][2 * j]     = int'(next_beat[10 * i +: 10]);
          next_line[i][2 * j + 1] = int'(next_beat[30 + 10 * i +: 10]);
          bg_line[i][2 * j]       = int'(bg_beat[10 * i +: 10]);
          bg_line[i][2 * j + 1]   = int'(bg_beat[30 + 10 * i +: 10]);
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Overlay and match along a vector
    // ------------------------------------------------------------------------

    function int overlay(int x, int u, int i);
      int k;
      k = u >>> 1;
      if ((u & 1) == 0)
        return (prev_line[i][clamp(x - k)] + next_line[i][clamp(x + k)] + 1) >> 1;
      return (prev_line[i][clamp(x - k - 1)] + prev_line[i][clamp(x - k)]
              + next_line[i][clamp(x + k)] + next_line[i][clamp(x + k + 1)] + 2) >> 2;
    endfunction

    function bit match(int x, int u);
      int k;
      int difference;
      k = u >>> 1;
      if ((u & 1) == 0)
        difference = 2 * absolute(prev_line[0][clamp(x - k)] - next_line[0][clamp(x + k)]);
      else
        difference = absolute((prev_line[0][clamp(x - k - 1)] + prev_line[0][clamp(x - k)])
                              - (next_line[0][clamp(x + k)] + next_line[0][clamp(x + k + 1)]));
      return difference <= 2 * int'(frame_config.match_threshold);
    endfunction

    function bit edge_found(int x);
      return absolute(next_line[0][x] - next_line[0][clamp(x - 1)])
             >= int'(frame_config.edge_threshold);
    endfunction

    function int blend(int background, int overlay_value, int alpha);
      int alpha9;
      alpha9 = alpha + (alpha >> 7);
      return background + ((alpha9 * (overlay_value - background) + 128) >>> 8);
    endfunction

    // ------------------------------------------------------------------------
    // Compositing and pixel tests of one line
    // ------------------------------------------------------------------------

    function void composite_line(int y);
      int          alpha;
      int          target;
      int          step;
      int          shift;
      logic [5:0]  block;
      logic [11:0] tile;
      logic [1:0]  layer;
      int          confidence;
      int          vector;
      int          effective;
      bit          static_test;
      bit          scroll_test;
      bit          edge_test;
      int          value;
      logic [29:0] pixel;
      logic [29:0] left_pixel;

      alpha = 0;
      shift = int'(frame_config.alpha_shift);

      for (int x = 0; x < width; x++) begin

        // State of block and tile
        block      = block_read[y / 8][x / 8];
        tile       = tile_read[y / 32][x / 32];
        layer      = block[5:4];
        confidence = int'(block[3:0]);
        vector     = int'($signed(tile[5:0]));
        effective  = (layer == LAYER_STATIC) ? 0 : vector;

        // Pixel tests
        static_test = match(x, 0);
        scroll_test = match(x, vector);
        edge_test   = edge_found(x);

        // Alpha recursion
        if (layer != LAYER_NONE && confidence >= int'(frame_config.confidence_on)
            && match(x, effective))
          target = 255;
        else
          target = 0;
        if (target > alpha) begin
          step  = (target - alpha) >> shift;
          alpha = alpha + ((step < 1) ? 1 : step);
        end
        else if (target < alpha) begin
          step  = (alpha - target) >> shift;
          alpha = alpha - ((step < 1) ? 1 : step);
        end
        alphas[y * width + x] = 8'(alpha);

        // Blend
        for (int i = 0; i < 3; i++) begin
          value = blend(bg_line[i][x], overlay(x, effective, i), alpha);
          pixel[10 * i +: 10] = 10'(value);
        end
        if (x % 2 == 0)
          left_pixel = pixel;
        else
          out_beats[y * (width / 2) + x / 2] = {pixel, left_pixel};

        // Block accumulation
        if (edge_test) begin
          edges[x / 8]++;
          if (static_test)
            statics[x / 8]++;
          if (scroll_test)
            scrolls[x / 8]++;
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Scroll search of one segment
    // ------------------------------------------------------------------------

    // Returns the voted shift + R, or NO_VOTE
    function int search_segment(int s);
      int sad [MAX_SHIFTS];
      int first;
      int last;
      int best;
      int best_index;
      int second;

      first = s * SEGMENT_WIDTH;
      last  = first + SEGMENT_WIDTH - 1;
      if (s == 0)
        first = range;
      if (s == segments - 1)
        last = width - 1 - range;

      // Sum of absolute differences
      for (int d = -range; d <= range; d++) begin
        sad[d + range] = 0;
        for (int x = first; x <= last; x++)
          sad[d + range] += absolute(next_line[0][x] - prev_line[0][x - d]);
      end

      // Best and second best
      best_index = 0;
      for (int n = 1; n < shifts; n++)
        if (sad[n] < sad[best_index])
          best_index = n;
      best   = sad[best_index];
      second = -1;
      for (int n = 0; n < shifts; n++)
        if (n != best_index && (second < 0 || sad[n] < second))
          second = sad[n];

      // Distinctiveness vote
      if (2 * best < second)
        return best_index;
      return NO_VOTE;
    endfunction

    // ------------------------------------------------------------------------
    // Tile vote accumulation and update
    // ------------------------------------------------------------------------

    function void count_vote(int t, int vote);
      tile_votes[t]++;
      if (count[t] == 0) begin
        candidate[t] = vote;
        count[t]     = 1;
      end
      else if (vote == candidate[t])
        count[t]++;
      else
        count[t]--;
    endfunction

    function void update_tile_row(int tr);
      logic [11:0] old;
      int          vector;
      int          confidence;
      int          new_vector;
      int          new_confidence;
      logic [1:0]  new_layer;
      bit          observed;

      for (int t = 0; t < segments; t++) begin
        old        = tile_read[tr][t];
        vector     = int'($signed(old[5:0]));
        confidence = int'(old[9:6]);
        observed   = tile_votes[t] >= int'(frame_config.vote_min)
                     && 2 * count[t] >= tile_votes[t];

        new_vector = vector;
        if (observed && candidate[t] == vector)
          new_confidence = (confidence == 15) ? 15 : confidence + 1;
        else if (observed && confidence == 0) begin
          new_vector     = candidate[t];
          new_confidence = 1;
        end
        else
          new_confidence = (confidence > 0) ? confidence - 1 : 0;

        if (new_confidence >= int'(frame_config.confidence_on))
          new_layer = (new_vector == 0) ? LAYER_STATIC : LAYER_SCROLL;
        else
          new_layer = LAYER_NONE;

        tile_state[tr][t] = {new_layer, 4'(new_confidence), 6'(new_vector)};
      end
    endfunction

    // ------------------------------------------------------------------------
    // Block update
    // ------------------------------------------------------------------------

    function void update_block_row(int br);
      logic [5:0]  old;
      logic [1:0]  layer;
      int          confidence;
      logic [1:0]  tile_layer;
      logic [1:0]  observed;
      logic [1:0]  new_layer;
      int          new_confidence;

      for (int c = 0; c < width / 8; c++) begin
        old        = block_read[br][c];
        layer      = old[5:4];
        confidence = int'(old[3:0]);
        tile_layer = tile_read[br / 4][c / 4][11:10];

        observed = LAYER_NONE;
        if (edges[c] >= int'(frame_config.edge_min)) begin
          if (4 * statics[c] >= 3 * edges[c])
            observed = LAYER_STATIC;
          else if (4 * scrolls[c] >= 3 * edges[c] && tile_layer == LAYER_SCROLL)
            observed = LAYER_SCROLL;
        end

        new_layer = layer;
        if (observed == layer)
          new_confidence = (observed == LAYER_NONE) ? 0 : ((confidence == 15) ? 15 : confidence + 1);
        else if (confidence == 0) begin
          new_layer      = observed;
          new_confidence = (observed == LAYER_NONE) ? 0 : 1;
        end
        else
          new_confidence = confidence - 1;

        block_state[br][c] = {new_layer, 4'(new_confidence)};
      end
    endfunction

    // ------------------------------------------------------------------------
    // Frame
    // ------------------------------------------------------------------------

    function void run_frame(input config_t cfg,
                            input logic [59:0] prev[], input logic [59:0] next[],
                            input logic [59:0] bg[], output logic [59:0] out[]);
      config_t legal;
      int      beats;

      legal = legal_config(cfg);
      beats = int'(legal.width) / 2 * int'(legal.height);
      out   = new[beats];
      if (prev.size() != beats || next.size() != beats || bg.size() != beats) begin
        $error("topi_model: frame of %0dx%0d needs %0d beats, got %0d, %0d, %0d",
               legal.width, legal.height, beats, prev.size(), next.size(), bg.size());
        return;
      end

      frame_config = legal;
      width        = int'(legal.width);
      height       = int'(legal.height);
      segments     = width / SEGMENT_WIDTH;

      // Size change
      if (size_known && (width != previous_width || height != previous_height))
        invalidate();
      size_known      = 1;
      previous_width  = width;
      previous_height = height;

      // State as read in this frame
      for (int br = 0; br < height / 8; br++)
        for (int c = 0; c < width / 8; c++)
          block_read[br][c] = state_valid ? block_state[br][c] : 6'd0;
      for (int tr = 0; tr < (height + 31) / 32; tr++)
        for (int t = 0; t < segments; t++)
          tile_read[tr][t] = state_valid ? tile_state[tr][t] : 12'd0;

      prev_beats = prev;
      next_beats = next;
      bg_beats   = bg;
      out_beats  = new[beats];

      for (int y = 0; y < height; y++) begin
        load_line(y);

        // Row starts
        if (y % 8 == 0)
          for (int c = 0; c < width / 8; c++) begin
            edges[c]   = 0;
            statics[c] = 0;
            scrolls[c] = 0;
          end
        if (y % 32 == 0)
          for (int t = 0; t < segments; t++) begin
            candidate[t]  = 0;
            count[t]      = 0;
            tile_votes[t] = 0;
          end

        composite_line(y);

        // Votes
        for (int s = 0; s < segments; s++) begin
          votes[y * segments + s] = search_segment(s);
          if (votes[y * segments + s] != NO_VOTE)
            count_vote(s, votes[y * segments + s] - range);
        end

        // Row ends
        if (y % 8 == 7)
          update_block_row(y / 8);
        if (y % 32 == 31 || y == height - 1)
          update_tile_row(y / 32);
      end

      out         = out_beats;
      state_valid = 1;
    endfunction

    // ------------------------------------------------------------------------
    // Introspection
    // ------------------------------------------------------------------------

    function logic [5:0] block_entry(int block_row, int block_column);
      if (block_row < 0 || block_row >= BLOCK_ROWS || block_column < 0 || block_column >= BLOCK_COLUMNS)
        return '0;
      return block_state[block_row][block_column];
    endfunction

    function logic [11:0] tile_entry(int tile_row, int tile_column);
      if (tile_row < 0 || tile_row >= TILE_ROWS || tile_column < 0 || tile_column >= TILE_COLUMNS)
        return '0;
      return tile_state[tile_row][tile_column];
    endfunction

    function int segment_vote(int line, int segment);
      if (line < 0 || line >= height || segment < 0 || segment >= segments)
        return NO_VOTE;
      return votes[line * segments + segment];
    endfunction

    function int pixel_alpha(int line, int x);
      if (line < 0 || line >= height || x < 0 || x >= width)
        return 0;
      return int'(alphas[line * width + x]);
    endfunction

    function bit stored_state_valid();
      return state_valid;
    endfunction

  endclass

endpackage
