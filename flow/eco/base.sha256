ec7bf64319fefb780a2378df81759fc2f3fd4c6333b0185ed50ee7aaee42f0b4 zru_tile/final.def
fcd91869fc0cfd7ef17561fabdeca5df15b463b88ed200065d8bfba86f0a7a1e zru/final.def
