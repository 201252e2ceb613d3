603a47da419964cb987070e1011ca2d808147544ab7ab33cd31fe99f764aaaf5  build/trf_port/final.def
4f1bdb513a69b25f98505e5ccb48428c001f5f976cfe0de450591c3ab64c6d87  build/tolosar_trf/final.def
