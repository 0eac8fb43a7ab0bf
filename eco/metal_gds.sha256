0a897634683ff4e7651f5e5550e65531854d541ea425a8f2e45cd3e707153271  metal/clu_part/clu_part.gds
bf56d0fa839715688293f31f36110b99c8705b0633c573834711dc356e1aa9d6  metal/clu_top/clu_top.gds
