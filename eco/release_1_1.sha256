ff464e5ca3d87c5eb89877b294a920e880171dcda917d21cb93cb55afb237e48  final.def
