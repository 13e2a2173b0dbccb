FREQUENCY PORT "c[0]" 200 MHZ;
FREQUENCY PORT "c[1]" 200 MHZ;
FREQUENCY PORT "c[2]" 200 MHZ;
FREQUENCY PORT "c[3]" 200 MHZ;
FREQUENCY PORT "c[4]" 200 MHZ;
FREQUENCY PORT "c[5]" 200 MHZ;
FREQUENCY PORT "c[6]" 200 MHZ;
FREQUENCY PORT "c[7]" 200 MHZ;
