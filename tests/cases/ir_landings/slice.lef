# Bad input for scripts/ir_landings.py: the supply pins of a slice, M5 straps of 0.12 um
MACRO saury_slice
  PIN VDD
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT  1.0 1.0 1.12 40.0 ;
    END
  END VDD
  PIN VSS
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT  3.0 1.0 3.12 40.0 ;
    END
  END VSS
END saury_slice
