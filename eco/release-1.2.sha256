65a170f10e62653c5a7f038235b94ebaf3104e2dd56b77d2633aa0161b4fee40  gowanda_rfc.gds
0567caf09912dec20ff33f2dc7814a71112a430e17c6792d17454588313978b8  gowanda_rfc.v
