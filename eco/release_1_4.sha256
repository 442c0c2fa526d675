bc9f2360fa3df21fa692a268993153755d5ca6709d2994c910eb2535132848b5  final.def
