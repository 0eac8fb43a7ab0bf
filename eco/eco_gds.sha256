44f8846f49ddfd09b2027bc74b8dcd011b618395b0ccf06ae9eba9296f35c38d  eco/clu_part/clu_part.gds
771506cb404c7cc3336955ef7709fff7e89f4f2ed5b70d459c31d0ce4dda8494  eco/clu_top/clu_top.gds
