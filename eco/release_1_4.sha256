5458acb7c0d3dd6db25340d8941b3a6c6e6dc1acc7f426b1474562bc4571b3d9  final.def
