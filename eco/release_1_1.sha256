1a9aa4520633bd24ffe492a6c1658d36c590b331d821274567506137857f237c  kemenche_gdm.def
8bef8d598f3f341ee5f95a8919a56cd75e8e132d46da565422e55c7ccd1224bd  kemenche_gdm.v
