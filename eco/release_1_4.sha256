29a31512a082275bc779c82a6e6f68f4d5876e33d9d26cb859d7df34efa02775  final.def
