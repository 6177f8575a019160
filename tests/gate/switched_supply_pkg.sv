// VDD_SW as the regulator model drives it, for the slice models to read
package switched_supply_pkg;

  logic request;
  logic good;

  // times that a powered slice went off
  int   power_downs = 0;

endpackage
