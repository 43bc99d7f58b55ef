  cell (sg13g2_xnor2_1) {
    area : 14.5152;
    pin (Y) {
      direction : output;
      function : "!(A^B)";
    }
  }
