07288dad84b14ac43a233da08ed4411ddcd364311b3baeb1c14c2d1f57f1bc7b  final.def
