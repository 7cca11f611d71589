# written by scripts/extract_pins.py from the final DEF of trencher_vr of release 1.0, rebuilt byte for byte at commit c7890df
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trencher_vr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2813360 2148800 ) ;
PINS 259 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 1055010 2148555 ) N ;
    - m_axi_awaddr[0] + NET m_axi_awaddr[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1985590 242 ) N ;
    - m_axi_awaddr[10] + NET m_axi_awaddr[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1888070 242 ) N ;
    - m_axi_awaddr[11] + NET m_axi_awaddr[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1879790 242 ) N ;
    - m_axi_awaddr[12] + NET m_axi_awaddr[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1894510 242 ) N ;
    - m_axi_awaddr[13] + NET m_axi_awaddr[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1878870 242 ) N ;
    - m_axi_awaddr[14] + NET m_axi_awaddr[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1896350 242 ) N ;
    - m_axi_awaddr[15] + NET m_axi_awaddr[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1881630 242 ) N ;
    - m_axi_awaddr[16] + NET m_axi_awaddr[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1899110 242 ) N ;
    - m_axi_awaddr[17] + NET m_axi_awaddr[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1887150 242 ) N ;
    - m_axi_awaddr[18] + NET m_axi_awaddr[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1897270 242 ) N ;
    - m_axi_awaddr[19] + NET m_axi_awaddr[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1880710 242 ) N ;
    - m_axi_awaddr[1] + NET m_axi_awaddr[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1984670 242 ) N ;
    - m_axi_awaddr[20] + NET m_axi_awaddr[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1876110 242 ) N ;
    - m_axi_awaddr[21] + NET m_axi_awaddr[21] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1891750 242 ) N ;
    - m_axi_awaddr[22] + NET m_axi_awaddr[22] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1884390 242 ) N ;
    - m_axi_awaddr[23] + NET m_axi_awaddr[23] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1886230 242 ) N ;
    - m_axi_awaddr[24] + NET m_axi_awaddr[24] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1882550 242 ) N ;
    - m_axi_awaddr[25] + NET m_axi_awaddr[25] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1898190 242 ) N ;
    - m_axi_awaddr[26] + NET m_axi_awaddr[26] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1903710 242 ) N ;
    - m_axi_awaddr[27] + NET m_axi_awaddr[27] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1877030 242 ) N ;
    - m_axi_awaddr[28] + NET m_axi_awaddr[28] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1906470 242 ) N ;
    - m_axi_awaddr[29] + NET m_axi_awaddr[29] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1902790 242 ) N ;
    - m_axi_awaddr[2] + NET m_axi_awaddr[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1987430 242 ) N ;
    - m_axi_awaddr[30] + NET m_axi_awaddr[30] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1889910 242 ) N ;
    - m_axi_awaddr[31] + NET m_axi_awaddr[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1904630 242 ) N ;
    - m_axi_awaddr[3] + NET m_axi_awaddr[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1883470 242 ) N ;
    - m_axi_awaddr[4] + NET m_axi_awaddr[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1900950 242 ) N ;
    - m_axi_awaddr[5] + NET m_axi_awaddr[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1890830 242 ) N ;
    - m_axi_awaddr[6] + NET m_axi_awaddr[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1901870 242 ) N ;
    - m_axi_awaddr[7] + NET m_axi_awaddr[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1892670 242 ) N ;
    - m_axi_awaddr[8] + NET m_axi_awaddr[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1905550 242 ) N ;
    - m_axi_awaddr[9] + NET m_axi_awaddr[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1877950 242 ) N ;
    - m_axi_awburst[0] + NET m_axi_awburst[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1953390 242 ) N ;
    - m_axi_awburst[1] + NET m_axi_awburst[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1986510 242 ) N ;
    - m_axi_awlen[0] + NET m_axi_awlen[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1885310 242 ) N ;
    - m_axi_awlen[1] + NET m_axi_awlen[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1888990 242 ) N ;
    - m_axi_awlen[2] + NET m_axi_awlen[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1895430 242 ) N ;
    - m_axi_awlen[3] + NET m_axi_awlen[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1893590 242 ) N ;
    - m_axi_awlen[4] + NET m_axi_awlen[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1988350 242 ) N ;
    - m_axi_awlen[5] + NET m_axi_awlen[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1989270 242 ) N ;
    - m_axi_awlen[6] + NET m_axi_awlen[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1992030 242 ) N ;
    - m_axi_awlen[7] + NET m_axi_awlen[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1990190 242 ) N ;
    - m_axi_awready + NET m_axi_awready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1907390 242 ) N ;
    - m_axi_awsize[0] + NET m_axi_awsize[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1956150 242 ) N ;
    - m_axi_awsize[1] + NET m_axi_awsize[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1954310 242 ) N ;
    - m_axi_awsize[2] + NET m_axi_awsize[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1991110 242 ) N ;
    - m_axi_awvalid + NET m_axi_awvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1900030 242 ) N ;
    - m_axi_bready + NET m_axi_bready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1949710 242 ) N ;
    - m_axi_bresp[0] + NET m_axi_bresp[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1946950 242 ) N ;
    - m_axi_bresp[1] + NET m_axi_bresp[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1946030 242 ) N ;
    - m_axi_bvalid + NET m_axi_bvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1948790 242 ) N ;
    - m_axi_wdata[0] + NET m_axi_wdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1980070 242 ) N ;
    - m_axi_wdata[10] + NET m_axi_wdata[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1983750 242 ) N ;
    - m_axi_wdata[11] + NET m_axi_wdata[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1975470 242 ) N ;
    - m_axi_wdata[12] + NET m_axi_wdata[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1974550 242 ) N ;
    - m_axi_wdata[13] + NET m_axi_wdata[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1969030 242 ) N ;
    - m_axi_wdata[14] + NET m_axi_wdata[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1973630 242 ) N ;
    - m_axi_wdata[15] + NET m_axi_wdata[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1978230 242 ) N ;
    - m_axi_wdata[16] + NET m_axi_wdata[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1950630 242 ) N ;
    - m_axi_wdata[17] + NET m_axi_wdata[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1977310 242 ) N ;
    - m_axi_wdata[18] + NET m_axi_wdata[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1964430 242 ) N ;
    - m_axi_wdata[19] + NET m_axi_wdata[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1944190 242 ) N ;
    - m_axi_wdata[1] + NET m_axi_wdata[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1955230 242 ) N ;
    - m_axi_wdata[20] + NET m_axi_wdata[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1957990 242 ) N ;
    - m_axi_wdata[21] + NET m_axi_wdata[21] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1957070 242 ) N ;
    - m_axi_wdata[22] + NET m_axi_wdata[22] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1938670 242 ) N ;
    - m_axi_wdata[23] + NET m_axi_wdata[23] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1942350 242 ) N ;
    - m_axi_wdata[24] + NET m_axi_wdata[24] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1982830 242 ) N ;
    - m_axi_wdata[25] + NET m_axi_wdata[25] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1976390 242 ) N ;
    - m_axi_wdata[26] + NET m_axi_wdata[26] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1965350 242 ) N ;
    - m_axi_wdata[27] + NET m_axi_wdata[27] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1979150 242 ) N ;
    - m_axi_wdata[28] + NET m_axi_wdata[28] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1967190 242 ) N ;
    - m_axi_wdata[29] + NET m_axi_wdata[29] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1960750 242 ) N ;
    - m_axi_wdata[2] + NET m_axi_wdata[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1963510 242 ) N ;
    - m_axi_wdata[30] + NET m_axi_wdata[30] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1941430 242 ) N ;
    - m_axi_wdata[31] + NET m_axi_wdata[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1951550 242 ) N ;
    - m_axi_wdata[32] + NET m_axi_wdata[32] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1932230 242 ) N ;
    - m_axi_wdata[33] + NET m_axi_wdata[33] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1923950 242 ) N ;
    - m_axi_wdata[34] + NET m_axi_wdata[34] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1914750 242 ) N ;
    - m_axi_wdata[35] + NET m_axi_wdata[35] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1915670 242 ) N ;
    - m_axi_wdata[36] + NET m_axi_wdata[36] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1908310 242 ) N ;
    - m_axi_wdata[37] + NET m_axi_wdata[37] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1930390 242 ) N ;
    - m_axi_wdata[38] + NET m_axi_wdata[38] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1933150 242 ) N ;
    - m_axi_wdata[39] + NET m_axi_wdata[39] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1922110 242 ) N ;
    - m_axi_wdata[3] + NET m_axi_wdata[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1937750 242 ) N ;
    - m_axi_wdata[40] + NET m_axi_wdata[40] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1917510 242 ) N ;
    - m_axi_wdata[41] + NET m_axi_wdata[41] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1918430 242 ) N ;
    - m_axi_wdata[42] + NET m_axi_wdata[42] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1909230 242 ) N ;
    - m_axi_wdata[43] + NET m_axi_wdata[43] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1923030 242 ) N ;
    - m_axi_wdata[44] + NET m_axi_wdata[44] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1925790 242 ) N ;
    - m_axi_wdata[45] + NET m_axi_wdata[45] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1913830 242 ) N ;
    - m_axi_wdata[46] + NET m_axi_wdata[46] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1916590 242 ) N ;
    - m_axi_wdata[47] + NET m_axi_wdata[47] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1910150 242 ) N ;
    - m_axi_wdata[48] + NET m_axi_wdata[48] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1931310 242 ) N ;
    - m_axi_wdata[49] + NET m_axi_wdata[49] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1919350 242 ) N ;
    - m_axi_wdata[4] + NET m_axi_wdata[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1971790 242 ) N ;
    - m_axi_wdata[50] + NET m_axi_wdata[50] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1920270 242 ) N ;
    - m_axi_wdata[51] + NET m_axi_wdata[51] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1912910 242 ) N ;
    - m_axi_wdata[52] + NET m_axi_wdata[52] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1929470 242 ) N ;
    - m_axi_wdata[53] + NET m_axi_wdata[53] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1940510 242 ) N ;
    - m_axi_wdata[54] + NET m_axi_wdata[54] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1911990 242 ) N ;
    - m_axi_wdata[55] + NET m_axi_wdata[55] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1926710 242 ) N ;
    - m_axi_wdata[56] + NET m_axi_wdata[56] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1936830 242 ) N ;
    - m_axi_wdata[57] + NET m_axi_wdata[57] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1911070 242 ) N ;
    - m_axi_wdata[58] + NET m_axi_wdata[58] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1927630 242 ) N ;
    - m_axi_wdata[59] + NET m_axi_wdata[59] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1928550 242 ) N ;
    - m_axi_wdata[5] + NET m_axi_wdata[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1945110 242 ) N ;
    - m_axi_wdata[60] + NET m_axi_wdata[60] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1934990 242 ) N ;
    - m_axi_wdata[61] + NET m_axi_wdata[61] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1921190 242 ) N ;
    - m_axi_wdata[62] + NET m_axi_wdata[62] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1935910 242 ) N ;
    - m_axi_wdata[63] + NET m_axi_wdata[63] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1934070 242 ) N ;
    - m_axi_wdata[6] + NET m_axi_wdata[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1943270 242 ) N ;
    - m_axi_wdata[7] + NET m_axi_wdata[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1980990 242 ) N ;
    - m_axi_wdata[8] + NET m_axi_wdata[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1947870 242 ) N ;
    - m_axi_wdata[9] + NET m_axi_wdata[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1981910 242 ) N ;
    - m_axi_wlast + NET m_axi_wlast + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1924870 242 ) N ;
    - m_axi_wready + NET m_axi_wready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1952470 242 ) N ;
    - m_axi_wstrb[0] + NET m_axi_wstrb[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1969950 242 ) N ;
    - m_axi_wstrb[1] + NET m_axi_wstrb[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1966270 242 ) N ;
    - m_axi_wstrb[2] + NET m_axi_wstrb[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1968110 242 ) N ;
    - m_axi_wstrb[3] + NET m_axi_wstrb[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1970870 242 ) N ;
    - m_axi_wstrb[4] + NET m_axi_wstrb[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1958910 242 ) N ;
    - m_axi_wstrb[5] + NET m_axi_wstrb[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1961670 242 ) N ;
    - m_axi_wstrb[6] + NET m_axi_wstrb[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1959830 242 ) N ;
    - m_axi_wstrb[7] + NET m_axi_wstrb[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1962590 242 ) N ;
    - m_axi_wvalid + NET m_axi_wvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1939590 242 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1347110 2148557 ) N ;
    - ring_in_data[0] + NET ring_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1350790 2148557 ) N ;
    - ring_in_data[10] + NET ring_in_data[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1321350 2148557 ) N ;
    - ring_in_data[11] + NET ring_in_data[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1316750 2148557 ) N ;
    - ring_in_data[12] + NET ring_in_data[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1317670 2148557 ) N ;
    - ring_in_data[13] + NET ring_in_data[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1337910 2148557 ) N ;
    - ring_in_data[14] + NET ring_in_data[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1332390 2148557 ) N ;
    - ring_in_data[15] + NET ring_in_data[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1323190 2148557 ) N ;
    - ring_in_data[1] + NET ring_in_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1354470 2148557 ) N ;
    - ring_in_data[2] + NET ring_in_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1346190 2148557 ) N ;
    - ring_in_data[3] + NET ring_in_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1362750 2148557 ) N ;
    - ring_in_data[4] + NET ring_in_data[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1365510 2148557 ) N ;
    - ring_in_data[5] + NET ring_in_data[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1360910 2148557 ) N ;
    - ring_in_data[6] + NET ring_in_data[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1375630 2148557 ) N ;
    - ring_in_data[7] + NET ring_in_data[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1370110 2148557 ) N ;
    - ring_in_data[8] + NET ring_in_data[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1344350 2148557 ) N ;
    - ring_in_data[9] + NET ring_in_data[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1322270 2148557 ) N ;
    - ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1313070 2148557 ) N ;
    - ring_out_data[0] + NET ring_out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1383910 2148557 ) N ;
    - ring_out_data[10] + NET ring_out_data[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1417950 2148557 ) N ;
    - ring_out_data[11] + NET ring_out_data[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1423470 2148557 ) N ;
    - ring_out_data[12] + NET ring_out_data[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1388510 2148557 ) N ;
    - ring_out_data[13] + NET ring_out_data[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1394950 2148557 ) N ;
    - ring_out_data[14] + NET ring_out_data[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1426230 2148557 ) N ;
    - ring_out_data[15] + NET ring_out_data[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1427150 2148557 ) N ;
    - ring_out_data[1] + NET ring_out_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1382990 2148557 ) N ;
    - ring_out_data[2] + NET ring_out_data[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1385750 2148557 ) N ;
    - ring_out_data[3] + NET ring_out_data[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1384830 2148557 ) N ;
    - ring_out_data[4] + NET ring_out_data[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1364590 2148557 ) N ;
    - ring_out_data[5] + NET ring_out_data[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1387590 2148557 ) N ;
    - ring_out_data[6] + NET ring_out_data[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1392190 2148557 ) N ;
    - ring_out_data[7] + NET ring_out_data[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1389430 2148557 ) N ;
    - ring_out_data[8] + NET ring_out_data[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1406910 2148557 ) N ;
    - ring_out_data[9] + NET ring_out_data[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1363670 2148557 ) N ;
    - ring_out_valid + NET ring_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1320430 2148557 ) N ;
    - ring_rst_n + NET ring_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1382070 2148557 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1390350 2148557 ) N ;
    - s_axis_tdata[0] + NET s_axis_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1841780 ) N ;
    - s_axis_tdata[10] + NET s_axis_tdata[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1775140 ) N ;
    - s_axis_tdata[11] + NET s_axis_tdata[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1814580 ) N ;
    - s_axis_tdata[12] + NET s_axis_tdata[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1795540 ) N ;
    - s_axis_tdata[13] + NET s_axis_tdata[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1822740 ) N ;
    - s_axis_tdata[14] + NET s_axis_tdata[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1828180 ) N ;
    - s_axis_tdata[15] + NET s_axis_tdata[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1756100 ) N ;
    - s_axis_tdata[16] + NET s_axis_tdata[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1764260 ) N ;
    - s_axis_tdata[17] + NET s_axis_tdata[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1805060 ) N ;
    - s_axis_tdata[18] + NET s_axis_tdata[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1791460 ) N ;
    - s_axis_tdata[19] + NET s_axis_tdata[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1898900 ) N ;
    - s_axis_tdata[1] + NET s_axis_tdata[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1784660 ) N ;
    - s_axis_tdata[20] + NET s_axis_tdata[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1977780 ) N ;
    - s_axis_tdata[21] + NET s_axis_tdata[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1981860 ) N ;
    - s_axis_tdata[22] + NET s_axis_tdata[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1984580 ) N ;
    - s_axis_tdata[23] + NET s_axis_tdata[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1908420 ) N ;
    - s_axis_tdata[24] + NET s_axis_tdata[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1950580 ) N ;
    - s_axis_tdata[25] + NET s_axis_tdata[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1916580 ) N ;
    - s_axis_tdata[26] + NET s_axis_tdata[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1965540 ) N ;
    - s_axis_tdata[27] + NET s_axis_tdata[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1934260 ) N ;
    - s_axis_tdata[28] + NET s_axis_tdata[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1958740 ) N ;
    - s_axis_tdata[29] + NET s_axis_tdata[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1945140 ) N ;
    - s_axis_tdata[2] + NET s_axis_tdata[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1815940 ) N ;
    - s_axis_tdata[30] + NET s_axis_tdata[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1972340 ) N ;
    - s_axis_tdata[31] + NET s_axis_tdata[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1927460 ) N ;
    - s_axis_tdata[32] + NET s_axis_tdata[32] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1892100 ) N ;
    - s_axis_tdata[33] + NET s_axis_tdata[33] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1866260 ) N ;
    - s_axis_tdata[34] + NET s_axis_tdata[34] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1923380 ) N ;
    - s_axis_tdata[35] + NET s_axis_tdata[35] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1919300 ) N ;
    - s_axis_tdata[36] + NET s_axis_tdata[36] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1883940 ) N ;
    - s_axis_tdata[37] + NET s_axis_tdata[37] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1928820 ) N ;
    - s_axis_tdata[38] + NET s_axis_tdata[38] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1868980 ) N ;
    - s_axis_tdata[39] + NET s_axis_tdata[39] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1890740 ) N ;
    - s_axis_tdata[3] + NET s_axis_tdata[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1802340 ) N ;
    - s_axis_tdata[40] + NET s_axis_tdata[40] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1943780 ) N ;
    - s_axis_tdata[41] + NET s_axis_tdata[41] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1881220 ) N ;
    - s_axis_tdata[42] + NET s_axis_tdata[42] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1905700 ) N ;
    - s_axis_tdata[43] + NET s_axis_tdata[43] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1863540 ) N ;
    - s_axis_tdata[44] + NET s_axis_tdata[44] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1864900 ) N ;
    - s_axis_tdata[45] + NET s_axis_tdata[45] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1913860 ) N ;
    - s_axis_tdata[46] + NET s_axis_tdata[46] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1924740 ) N ;
    - s_axis_tdata[47] + NET s_axis_tdata[47] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1896180 ) N ;
    - s_axis_tdata[48] + NET s_axis_tdata[48] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1879860 ) N ;
    - s_axis_tdata[49] + NET s_axis_tdata[49] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1909780 ) N ;
    - s_axis_tdata[4] + NET s_axis_tdata[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1790100 ) N ;
    - s_axis_tdata[50] + NET s_axis_tdata[50] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1902980 ) N ;
    - s_axis_tdata[51] + NET s_axis_tdata[51] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1897540 ) N ;
    - s_axis_tdata[52] + NET s_axis_tdata[52] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1976420 ) N ;
    - s_axis_tdata[53] + NET s_axis_tdata[53] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1980500 ) N ;
    - s_axis_tdata[54] + NET s_axis_tdata[54] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1983220 ) N ;
    - s_axis_tdata[55] + NET s_axis_tdata[55] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1907060 ) N ;
    - s_axis_tdata[56] + NET s_axis_tdata[56] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1947860 ) N ;
    - s_axis_tdata[57] + NET s_axis_tdata[57] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1917940 ) N ;
    - s_axis_tdata[58] + NET s_axis_tdata[58] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1960100 ) N ;
    - s_axis_tdata[59] + NET s_axis_tdata[59] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1935620 ) N ;
    - s_axis_tdata[5] + NET s_axis_tdata[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1747940 ) N ;
    - s_axis_tdata[60] + NET s_axis_tdata[60] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1956020 ) N ;
    - s_axis_tdata[61] + NET s_axis_tdata[61] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1942420 ) N ;
    - s_axis_tdata[62] + NET s_axis_tdata[62] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1973700 ) N ;
    - s_axis_tdata[63] + NET s_axis_tdata[63] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1926100 ) N ;
    - s_axis_tdata[6] + NET s_axis_tdata[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1771060 ) N ;
    - s_axis_tdata[7] + NET s_axis_tdata[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1824100 ) N ;
    - s_axis_tdata[8] + NET s_axis_tdata[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1765620 ) N ;
    - s_axis_tdata[9] + NET s_axis_tdata[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1810500 ) N ;
    - s_axis_tkeep[0] + NET s_axis_tkeep[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1766980 ) N ;
    - s_axis_tkeep[1] + NET s_axis_tkeep[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1741140 ) N ;
    - s_axis_tkeep[2] + NET s_axis_tkeep[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1757460 ) N ;
    - s_axis_tkeep[3] + NET s_axis_tkeep[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1745220 ) N ;
    - s_axis_tkeep[4] + NET s_axis_tkeep[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1742500 ) N ;
    - s_axis_tkeep[5] + NET s_axis_tkeep[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1743860 ) N ;
    - s_axis_tkeep[6] + NET s_axis_tkeep[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1746580 ) N ;
    - s_axis_tkeep[7] + NET s_axis_tkeep[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1776500 ) N ;
    - s_axis_tlast + NET s_axis_tlast + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1749300 ) N ;
    - s_axis_tready + NET s_axis_tready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1809140 ) N ;
    - s_axis_tuser[0] + NET s_axis_tuser[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1758820 ) N ;
    - s_axis_tuser[1] + NET s_axis_tuser[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1854020 ) N ;
    - s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1820020 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1297430 2148557 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 76590 2148557 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 75670 2148557 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 74750 2148557 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 73830 2148557 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 72910 2148557 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 71990 2148557 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 71070 2148557 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 70150 2148557 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1808950 2148557 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1809870 2148557 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1810790 2148557 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1811710 2148557 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1812630 2148557 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1813550 2148557 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1814470 2148557 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1815390 2148557 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1386670 2148557 ) N ;
END PINS
END DESIGN
