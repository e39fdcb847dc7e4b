// Reference arithmetic of the time update for the core testbenches.
package tb_core_ref_pkg;

  function automatic longint rnd(input longint x, input int k);
    return (x + (64'sd1 <<< (k - 1))) >>> k;
  endfunction

  function automatic longint sat(input longint x, input int n);
    longint hi;
    longint lo;
    hi = (64'sd1 <<< (n - 1)) - 1;
    lo = -(64'sd1 <<< (n - 1));
    if (x > hi) return hi;
    if (x < lo) return lo;
    return x;
  endfunction

  function automatic int time_update(input int h, input int y, input int rho, input int g,
                                     input bit valid);
    longint t;
    longint e;
    longint u;
    if (!valid)
      return 4 * y;
    t = rnd(longint'(rho) * longint'(h), 17);
    e = sat(4 * longint'(y) - t, 18);
    u = rnd(longint'(g) * e, 17);
    return int'(sat(t + u, 18));
  endfunction

endpackage
