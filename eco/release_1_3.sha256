7359bea89476046b72f072ee109a4075cad3d267203f3d43c9d2bf551e58dfe6  final.def
