6158143e278482ae8b18a5a7cd0d23a19bfde0b2aa3fa362a1db7b4d78c631d8  clu_part/clu_part.gds
addcf91c9189ecdbac7eea849634ac14f876b8cda9e2f690016046211b49d387  clu_top/clu_top.gds
