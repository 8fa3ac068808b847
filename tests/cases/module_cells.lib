/* ----------------------------------------------------------------------------
   module_cells.lib  Two cells for the cell count self-test
   ------------------------------------------------------------------------- */
library (module_cells) {
  area_unit : "1um2";
  cell (inverter) {
    area : 0.5;
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "!A"; }
  }
  cell (register) {
    area : 2.0;
    ff (IQ, IQN) { clocked_on : "CLK"; next_state : "D"; }
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (Q) { direction : output; function : "IQ"; }
  }
}
