  function automatic longint random_signed(int width);
    longint value;
    value = {$urandom, $urandom};
    return (value <<< (64 - width)) >>> (64 - width);
  endfunction

  function automatic longint bias(int shift);
    return (shift > 0) ? (64'sd1 <<< (shift - 1)) : 64'sd0;
  endfunction

  function automatic bit fits(longint value);
    return (value >= -(64'sd1 <<< 39)) && (value < (64'sd1 <<< 39));
  endfunction

  // Sums at the saturation limits and rounding ties of a shift, across the
  // carry from bit 19 into bit 20, and at the ends of the 40-bit range
  function automatic void limit_sums(int shift, ref longint sums[$]);
    longint edges[$];
    longint step;
    edges = '{-32769, -32768, -32767, 32766, 32767, 32768};
    for (int tie = 0; tie < 4; tie++) begin
      edges.push_back(random_signed(16));
    end
    sums.delete();
    foreach (edges[e]) begin
      step = (edges[e] <<< shift) - bias(shift);
      for (longint offset = -1; offset <= 1; offset++) begin
        if (fits(step + offset)) begin
          sums.push_back(step + offset);
        end
      end
    end
    sums.push_back((64'sd1 <<< 20) - 1);
    sums.push_back(64'sd1 <<< 20);
    sums.push_back(-(64'sd1 <<< 20));
    sums.push_back(-(64'sd1 <<< 20) - 1);
    sums.push_back((64'sd1 <<< 20) - 1 - bias(shift));
    sums.push_back((64'sd1 <<< 20) - bias(shift));
    sums.push_back(-1);
    sums.push_back(0);
    sums.push_back(1);
    sums.push_back((64'sd1 <<< 39) - 1);
    sums.push_back((64'sd1 <<< 39) - 2);
    sums.push_back(-(64'sd1 <<< 39));
    sums.push_back(-(64'sd1 <<< 39) + 1);
  endfunction
