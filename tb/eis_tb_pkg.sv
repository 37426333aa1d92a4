package eis_tb_pkg;

  // REGISTER MAP
  localparam logic [5:0] NODE_ID = 6'h15;
  localparam int REG_CTRL = 'h00;
  localparam int REG_LATENCY = 'h4C;

  // FRAME GEOMETRY
  localparam int TILE_WIDTH = 256;
  localparam int TILE_HEIGHT = 16;
  localparam int STRIP_WIDTH = 320;
  localparam int STRIP_LUMA_LINES = 24;
  localparam int STRIP_CHROMA_LINES = 12;
  localparam int STRIP_BEATS = 20;

  localparam longint FNV_START = 64'hcbf29ce484222325;
  localparam longint FNV_PRIME = 64'h00000100000001b3;

  function automatic longint fnv(longint hash, longint value);
    return (hash ^ value) * FNV_PRIME;
  endfunction

  function automatic longint clamp(longint value, longint low, longint high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic longint min2(longint a, longint b);
    return a < b ? a : b;
  endfunction

  function automatic longint max2(longint a, longint b);
    return a > b ? a : b;
  endfunction

  // SCENES
  // A scene is a sum of triangle waves over coordinates in 1/16 pixel, evaluated with
  // integer arithmetic so that the case generator renders exactly the same frames.
  class Scene;
    longint kx[$];
    longint ky[$];
    longint phase[$];
    longint amp[$];
  endclass

  Scene scenes[int];

  function automatic int scene_value(Scene scene, longint sx, longint sy);
    longint acc;
    longint position;
    longint level;
    longint wave;
    acc = 0;
    foreach (scene.kx[i]) begin
      position = (scene.kx[i] * sx + scene.ky[i] * sy + scene.phase[i]) & 64'hFFFFF;
      level = position >>> 8;
      wave = (level >= 2048 ? level - 2048 : 2048 - level) - 1024;
      acc += scene.amp[i] * wave;
    end
    return int'(clamp(128 + (acc >>> 10), 0, 255));
  endfunction

  // FRAMES IN DRAM
  class Frame;
    int id;
    int width;
    int height;
    longint base_y;
    longint base_c;
    longint stride;
    byte unsigned luma[];
    byte unsigned chroma[];

    function automatic int luma_at(int x, int y);
      return luma[y * width + x];
    endfunction

    function automatic int chroma_at(int byte_x, int y);
      return chroma[y * width + byte_x];
    endfunction
  endclass

  Frame frames[int];

  function automatic void render_frame(Frame frame, int scene_y, int scene_cb, int scene_cr,
                                       longint dx, longint dy, longint cosine, longint sine);
    longint qx;
    longint qy;
    longint sx;
    longint sy;
    int half_w;
    int half_h;
    half_w = frame.width / 2;
    half_h = frame.height / 2;
    frame.luma = new[frame.width * frame.height];
    frame.chroma = new[frame.width * frame.height / 2];

    for (int y = 0; y < frame.height; y++) begin
      for (int x = 0; x < frame.width; x++) begin
        if (scene_y < 0) begin
          frame.luma[y * frame.width + x] = 0;
        end else begin
          qx = longint'(x - half_w) * 16 - dx;
          qy = longint'(y - half_h) * 16 - dy;
          sx = ((cosine * qx + sine * qy) >>> 16) + half_w * 16;
          sy = ((cosine * qy - sine * qx) >>> 16) + half_h * 16;
          frame.luma[y * frame.width + x] = 8'(scene_value(scenes[scene_y], sx, sy));
        end
      end
    end

    for (int yc = 0; yc < frame.height / 2; yc++) begin
      for (int xc = 0; xc < frame.width / 2; xc++) begin
        if (scene_cb < 0) begin
          frame.chroma[yc * frame.width + 2 * xc] = 128;
          frame.chroma[yc * frame.width + 2 * xc + 1] = 128;
        end else begin
          qx = longint'(2 * xc - half_w) * 16 - dx;
          qy = longint'(2 * yc - half_h) * 16 - dy;
          sx = ((cosine * qx + sine * qy) >>> 16) + half_w * 16;
          sy = ((cosine * qy - sine * qx) >>> 16) + half_h * 16;
          frame.chroma[yc * frame.width + 2 * xc] = 8'(scene_value(scenes[scene_cb], sx, sy));
          frame.chroma[yc * frame.width + 2 * xc + 1] = 8'(scene_value(scenes[scene_cr], sx, sy));
        end
      end
    end
  endfunction

  function automatic longint plane_hash(byte unsigned data[]);
    longint hash;
    hash = FNV_START;
    foreach (data[i]) hash = fnv(hash, longint'(data[i]));
    return hash;
  endfunction

  // DRAM READ
  // Returns 1 and the beat when the 16 bytes lie inside one line of a luma or chroma plane.
  function automatic bit dram_beat(longint address, output logic [127:0] data);
    longint offset;
    longint row;
    longint column;
    data = {8{16'hDEAD}};
    foreach (frames[id]) begin
      Frame frame = frames[id];
      for (int plane = 0; plane < 2; plane++) begin
        longint base = plane == 0 ? frame.base_y : frame.base_c;
        int rows = plane == 0 ? frame.height : frame.height / 2;
        if (address >= base && address < base + rows * frame.stride) begin
          offset = address - base;
          row = offset / frame.stride;
          column = offset % frame.stride;
          if (column + 16 <= frame.width) begin
            for (int k = 0; k < 16; k++) begin
              data[8 * k +: 8] = plane == 0 ? frame.luma[row * frame.width + column + k]
                                            : frame.chroma[row * frame.width + column + k];
            end
            return 1;
          end
        end
      end
    end
    return 0;
  endfunction

  // Returns 1 when the burst lies inside one line of a plane.
  function automatic bit burst_inside(longint address, int beats, output string where);
    longint offset;
    longint row;
    longint column;
    where = "outside every plane";
    foreach (frames[id]) begin
      Frame frame = frames[id];
      for (int plane = 0; plane < 2; plane++) begin
        longint base = plane == 0 ? frame.base_y : frame.base_c;
        int rows = plane == 0 ? frame.height : frame.height / 2;
        if (address >= base && address < base + rows * frame.stride) begin
          offset = address - base;
          row = offset / frame.stride;
          column = offset % frame.stride;
          where = $sformatf("frame %0d %s line %0d bytes %0d..%0d of %0d", id, plane == 0 ? "luma" : "chroma",
                            row, column, column + 16 * beats - 1, frame.width);
          if (column + 16 * beats <= frame.width) return 1;
          return 0;
        end
      end
    end
    return 0;
  endfunction

  function automatic Frame frame_at(longint base_y);
    foreach (frames[id]) begin
      if (frames[id].base_y == base_y) return frames[id];
    end
    return null;
  endfunction

  // EXPECTED FRAME PAIR
  class Pair;
    int tag;
    int width;
    int height;
    int en;
    bit measure;
    longint base_y[2];
    longint base_c[2];
    longint stride[2];
    longint ox[2];
    longint oy[2];
    longint a[2];
    longint b[2];
    longint model_tile_hash[$];
    longint model_burst_hash;
    Frame source[2];

    // Derived
    int tile_stream[$];
    int tile_x[$];
    int tile_y[$];
    longint strip_x0[$];
    longint strip_y0[$];
    longint strip_c0[$];
    longint burst_address[$];
    int burst_beats[$];

    function automatic int luma_lines();
      return int'(min2(STRIP_LUMA_LINES, height));
    endfunction

    function automatic int chroma_lines();
      return int'(min2(STRIP_CHROMA_LINES, height / 2));
    endfunction

    function automatic int line_beats();
      return int'(min2(STRIP_BEATS, width / 16));
    endfunction

    function automatic void tile_origin(int tile, output longint x0, output longint y0);
      int s;
      longint u0;
      longint v0;
      s = tile_stream[tile];
      u0 = TILE_WIDTH * tile_x[tile];
      v0 = TILE_HEIGHT * tile_y[tile];
      x0 = ox[s] + a[s] * u0 - b[s] * v0;
      y0 = oy[s] + b[s] * u0 + a[s] * v0;
    endfunction

    function automatic void add_line(longint address, int beats);
      longint boundary;
      longint first;
      boundary = (address | 64'hFFF) + 1;
      first = (boundary - address) / 16;
      if (first >= beats) begin
        burst_address.push_back(address);
        burst_beats.push_back(beats);
      end else begin
        burst_address.push_back(address);
        burst_beats.push_back(int'(first));
        burst_address.push_back(boundary);
        burst_beats.push_back(beats - int'(first));
      end
    endfunction

    // Tiles, strip bounds and the bursts that fetch them, as the specification orders them.
    function automatic void prepare();
      longint x0;
      longint y0;
      longint min_x;
      longint min_y;
      int s;
      for (int ty = 0; ty < height / TILE_HEIGHT; ty++) begin
        for (int tx = 0; tx < width / TILE_WIDTH; tx++) begin
          for (int stream = 0; stream < 2; stream++) begin
            if (en[stream]) begin
              tile_stream.push_back(stream);
              tile_x.push_back(tx);
              tile_y.push_back(ty);
            end
          end
        end
      end

      foreach (tile_stream[t]) begin
        s = tile_stream[t];
        tile_origin(t, x0, y0);
        min_x = x0 + min2(0, -(TILE_HEIGHT - 1) * b[s]);
        min_y = y0 + min2(0, (TILE_WIDTH - 1) * b[s]);
        strip_x0.push_back(clamp(((min_x >>> 20) >>> 4) <<< 4, 0, max2(width - STRIP_WIDTH, 0)));
        strip_y0.push_back(clamp(min_y >>> 20, 0, max2(height - STRIP_LUMA_LINES, 0)));
        strip_c0.push_back(clamp(((min_y >>> 1) - (64'sd1 <<< 18)) >>> 20, 0,
                                 max2(height / 2 - STRIP_CHROMA_LINES, 0)));
        for (int line = 0; line < luma_lines(); line++) begin
          add_line(base_y[s] + (strip_y0[t] + line) * stride[s] + strip_x0[t], line_beats());
        end
        for (int line = 0; line < chroma_lines(); line++) begin
          add_line(base_c[s] + (strip_c0[t] + line) * stride[s] + strip_x0[t], line_beats());
        end
      end

      for (int stream = 0; stream < 2; stream++) begin
        if (en[stream]) source[stream] = frame_at(base_y[stream]);
      end
    endfunction

    function automatic longint burst_hash();
      longint hash;
      hash = FNV_START;
      foreach (burst_address[i]) hash = fnv(hash, burst_address[i] | (longint'(burst_beats[i] - 1) << 40));
      return hash;
    endfunction

    function automatic int beats_total();
      return tile_stream.size() * TILE_WIDTH * TILE_HEIGHT;
    endfunction

    // One output pixel of the reference warp, {Cr, Cb, Y} as unsigned 8.8.
    function automatic logic [47:0] pixel(int tile, int du, int dv);
      int s;
      Frame frame;
      longint x0;
      longint y0;
      longint x;
      longint y;
      longint xi;
      longint yi;
      longint fx;
      longint fy;
      longint lx0;
      longint lx1;
      longint ly0;
      longint ly1;
      longint xc;
      longint yc;
      longint p00;
      longint p10;
      longint p01;
      longint p11;
      longint luma;
      longint cb;
      longint cr;
      longint row0;
      longint row1;
      longint column0;
      longint column1;
      longint luma_last;
      longint chroma_last;

      s = tile_stream[tile];
      frame = source[s];
      tile_origin(tile, x0, y0);
      x = x0 + a[s] * du - b[s] * dv;
      y = y0 + b[s] * du + a[s] * dv;

      // Luma
      xi = x >>> 20;
      yi = y >>> 20;
      fx = (x >>> 12) & 255;
      fy = (y >>> 12) & 255;
      luma_last = min2(STRIP_WIDTH, width) - 1;
      lx0 = clamp(clamp(xi, 0, width - 1) - strip_x0[tile], 0, luma_last);
      lx1 = clamp(clamp(xi + 1, 0, width - 1) - strip_x0[tile], 0, luma_last);
      ly0 = clamp(clamp(yi, 0, height - 1) - strip_y0[tile], 0, luma_lines() - 1);
      ly1 = clamp(clamp(yi + 1, 0, height - 1) - strip_y0[tile], 0, luma_lines() - 1);
      row0 = strip_y0[tile] + ly0;
      row1 = strip_y0[tile] + ly1;
      column0 = strip_x0[tile] + lx0;
      column1 = strip_x0[tile] + lx1;
      p00 = frame.luma_at(int'(column0), int'(row0));
      p10 = frame.luma_at(int'(column1), int'(row0));
      p01 = frame.luma_at(int'(column0), int'(row1));
      p11 = frame.luma_at(int'(column1), int'(row1));
      luma = bilinear(p00, p10, p01, p11, fx, fy);

      // Chroma, co-sited in x and midway in y
      xc = x >>> 1;
      yc = (y >>> 1) - (64'sd1 <<< 18);
      xi = xc >>> 20;
      yi = yc >>> 20;
      fx = (xc >>> 12) & 255;
      fy = (yc >>> 12) & 255;
      chroma_last = min2(STRIP_WIDTH / 2, width / 2) - 1;
      lx0 = clamp(clamp(xi, 0, width / 2 - 1) - strip_x0[tile] / 2, 0, chroma_last);
      lx1 = clamp(clamp(xi + 1, 0, width / 2 - 1) - strip_x0[tile] / 2, 0, chroma_last);
      ly0 = clamp(clamp(yi, 0, height / 2 - 1) - strip_c0[tile], 0, chroma_lines() - 1);
      ly1 = clamp(clamp(yi + 1, 0, height / 2 - 1) - strip_c0[tile], 0, chroma_lines() - 1);
      row0 = strip_c0[tile] + ly0;
      row1 = strip_c0[tile] + ly1;
      column0 = strip_x0[tile] + 2 * lx0;
      column1 = strip_x0[tile] + 2 * lx1;
      p00 = frame.chroma_at(int'(column0), int'(row0));
      p10 = frame.chroma_at(int'(column1), int'(row0));
      p01 = frame.chroma_at(int'(column0), int'(row1));
      p11 = frame.chroma_at(int'(column1), int'(row1));
      cb = bilinear(p00, p10, p01, p11, fx, fy);
      p00 = frame.chroma_at(int'(column0 + 1), int'(row0));
      p10 = frame.chroma_at(int'(column1 + 1), int'(row0));
      p01 = frame.chroma_at(int'(column0 + 1), int'(row1));
      p11 = frame.chroma_at(int'(column1 + 1), int'(row1));
      cr = bilinear(p00, p10, p01, p11, fx, fy);

      return {16'(cr), 16'(cb), 16'(luma)};
    endfunction
  endclass

  function automatic longint bilinear(longint p00, longint p10, longint p01, longint p11, longint fx, longint fy);
    longint h0;
    longint h1;
    h0 = (256 - fx) * p00 + fx * p10;
    h1 = (256 - fx) * p01 + fx * p11;
    return ((256 - fy) * h0 + fy * h1) >> 8;
  endfunction

  // Beat as the tile hash takes it: tdata[47:0], then tdest, tuser, tlast.
  function automatic longint beat_word(logic [47:0] data, bit dest, bit user, bit last);
    return longint'(data) | (longint'(dest) << 48) | (longint'(user) << 49) | (longint'(last) << 50);
  endfunction

endpackage
