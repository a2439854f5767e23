VERSION 5.8 ;
MACRO block
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
  PIN a
    PORT
      LAYER M4 ;
        RECT  0 4.5 0.1 4.6 ;
    END
  END a
  OBS
    LAYER M1 ;
     RECT  0.5 0 19.5 9.5 ;
    LAYER M2 ;
     RECT  0.5 0 19.5 9.5 ;
  END
END block
END LIBRARY
