# Final DEFs of release 1.2, the ECO's start, as sha256sum prints them from the build folder
004cca720c620b8d9de7db30ffa99f748deddf8a92c6a2ce8bbcf0ed98ab155e  vpu_lane/6_final.def
cdaca5de3dac13b0fd249f324354e1d83fb05339100f4396a9841e148edffd82  esker_vpu/6_final.def
