`gnss_rre.lef` is release 1.1's hand-off abstract exactly as committed in `views/` at 483ce12 (`git show 483ce12:views/gnss_rre.lef`, SHA-256 c254d2b25baf26a5a65db9f3a31a297a69813115edc8c682f54a2e309aa021cc), written by `eco/views_lef.tcl` from the tap ECO layout. `make abstract-compare` holds later abstracts to it.
