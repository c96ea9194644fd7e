63312d7f31a95b4081615a3c6000451629fd6e7d62610570b9c0f30b5d14e2fe  gowanda_rfc.gds
949e3475c50e04e706982d8b2667e0030b6f9a1c8c9fbafb2fb01addebea2863  gowanda_rfc.v
