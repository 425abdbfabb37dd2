// ============================================================
// grp_stimulus.sv   Random stimulus for the predictor testbench
// ============================================================

package grp_stimulus_pkg;

  import grp_model_pkg::*;

  // Each stream has its own generator, so the draws of one never shift another
  class grp_stimulus;

    longint unsigned rng;

    function new(int seed);
      reseed(seed);
    endfunction

    function void reseed(int seed);
      rng = 64'h2545F4914F6CDD1D ^ (longint'(seed) * 64'h9E3779B97F4A7C15);
      void'(rnd());
    endfunction

    function int unsigned rnd();
      rng = rng ^ (rng << 13);
      rng = rng ^ (rng >> 7);
      rng = rng ^ (rng << 17);
      return rng[31:0] ^ rng[63:32];
    endfunction

    function int rnd_range(int lo, int hi);
      return lo + int'(rnd() % (hi - lo + 1));
    endfunction

    function bit chance(int percent);
      return (rnd() % 100) < percent;
    endfunction

    function logic [127:0] rnd128();
      return {rnd(), rnd(), rnd(), rnd()};
    endfunction

    function real magnitude(real x);
      return (x < 0.0) ? -x : x;
    endfunction

    function int clamp8(int x);
      if (x > 127)
        return 127;
      if (x < -128)
        return -128;
      return x;
    endfunction

    function int gauss(int amp);
      int sum;
      sum = 0;
      for (int k = 0; k < 4; k++)
        sum += rnd_range(-amp, amp);
      return sum / 3;
    endfunction

    function logic [127:0] random_vector(int amp);
      logic [127:0] v;
      for (int a = 0; a < 16; a++)
        v[8*a +: 8] = 8'(clamp8(gauss(amp)));
      return v;
    endfunction

    function logic [127:0] related_vector(logic [127:0] base, int num, int noise);
      logic [127:0] v;
      for (int a = 0; a < 16; a++)
        v[8*a +: 8] = 8'(clamp8((grp_model::sign8(base[8*a +: 8]) * num) / 8 + rnd_range(-noise, noise)));
      return v;
    endfunction

    function logic [63:0] random_entry();
      logic [63:0] e;
      int pick;
      e = {rnd(), rnd()};
      pick = rnd_range(0, 99);
      if (pick < 70)
        e[23:0] = 24'(rnd_range(100, 60000));
      else if (pick < 85)
        e[23:0] = 24'(rnd_range(60000, 16777215));
      else if (pick < 92)
        e[23:0] = 24'(rnd_range(0, 99));
      else if (pick < 96)
        e[23:0] = 24'hFFFFFF;
      else
        e[23:0] = 24'h0;
      e[31:24] = chance(90) ? 8'(rnd_range(0, 16)) : 8'(rnd_range(100, 255));
      e[35:32] = chance(70) ? 4'(rnd_range(14, 15)) : 4'(rnd_range(0, 13));
      return e;
    endfunction

    function logic [33:0] make_cand(int size, int lo, int hi, bit last);
      logic [33:0] c;
      int pick;
      bit fresh;
      c = 34'(rnd128());
      for (int k = 0; k < ((size == 3) ? 4 : size + 2); k++) begin
        do begin
          pick  = rnd_range(lo, hi);
          fresh = 1'b1;
          for (int j = 0; j < k; j++)
            if (c[7*j +: 7] == 7'(pick))
              fresh = 1'b0;
        end while (!fresh);
        c[7*k +: 7] = 7'(pick);
      end
      c[29:28] = 2'(size);
      c[33]    = last;
      return c;
    endfunction

    function logic [33:0] with_tag(logic [33:0] c, int tag, bit last);
      c[32:30] = 3'(tag);
      c[33]    = last;
      return c;
    endfunction

    function longint score_of(logic [63:0] w);
      if (w[60] || w[61])
        return 0;
      return longint'(w[56:33]);
    endfunction

    function logic [287:0] rnd288();
      return {rnd(), rnd(), rnd(), rnd(), rnd(), rnd(), rnd(), rnd(), rnd()};
    endfunction

    function logic [63:0] snr_word(int base, int spread);
      logic [63:0] w;
      int lo;
      int hi;
      lo = (base - spread < 0) ? 0 : base - spread;
      hi = (base + spread > 255) ? 255 : base + spread;
      for (int i = 0; i < 8; i++)
        w[8*i +: 8] = 8'(rnd_range(lo, hi));
      return w;
    endfunction

  endclass

endpackage
