9acda0da558fdc46bf94ee9ffbcaabe3144b977dc960850e9d6f7b33c80ec8ff  final.def
