VERSION 5.8 ;
DESIGN primula ;
END DESIGN
