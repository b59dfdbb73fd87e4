run,configuration,commit,gds_sha256,verdict
signoff-ninth,mud,9436804,4e7dbd1d96f1a2feeb3947c7bf1d8448679d56ee9f0fd0a0d978f44d192fe2ff,SIGNOFF PASS
signoff-release-1.1,mud,9436804,4e7dbd1d96f1a2feeb3947c7bf1d8448679d56ee9f0fd0a0d978f44d192fe2ff,SIGNOFF PASS
release-1.1-clean,mud,9436804,4e7dbd1d96f1a2feeb3947c7bf1d8448679d56ee9f0fd0a0d978f44d192fe2ff,SIGNOFF PASS
signoff-eco-record,mud_eco,33d8b18,621537ac8bdf66506a2e0f953308386837f5dc0f41bad5c5e8a7df098348394b,SIGNOFF PASS
signoff-release-1.2,mud_eco,0ec78db,621537ac8bdf66506a2e0f953308386837f5dc0f41bad5c5e8a7df098348394b,SIGNOFF PASS
release-1.2-clean,mud_eco,0ec78db,621537ac8bdf66506a2e0f953308386837f5dc0f41bad5c5e8a7df098348394b,SIGNOFF PASS
release-1.2-clean,mud,0ec78db,4e7dbd1d96f1a2feeb3947c7bf1d8448679d56ee9f0fd0a0d978f44d192fe2ff,SIGNOFF PASS
release-1.1-rebuilt-release,mud,0ec78db,4e7dbd1d96f1a2feeb3947c7bf1d8448679d56ee9f0fd0a0d978f44d192fe2ff,SIGNOFF PASS
signoff-1.3-record,mud,67eddf1,6eb13a36447357a78ba3d403dece8488b233f85e3833530effeaf477a4613821,SIGNOFF PASS
signoff-1.3-record-1250,mud_1250,67eddf1,6eb13a36447357a78ba3d403dece8488b233f85e3833530effeaf477a4613821,SIGNOFF PASS
signoff-1.3-release,mud,f99ed09,6eb13a36447357a78ba3d403dece8488b233f85e3833530effeaf477a4613821,SIGNOFF PASS
signoff-1.3-release-1250,mud_1250,f99ed09,6eb13a36447357a78ba3d403dece8488b233f85e3833530effeaf477a4613821,SIGNOFF PASS
release-1.3-clean,mud,6240b48,6eb13a36447357a78ba3d403dece8488b233f85e3833530effeaf477a4613821,SIGNOFF PASS
release-1.3-clean-1250,mud_1250,6240b48,6eb13a36447357a78ba3d403dece8488b233f85e3833530effeaf477a4613821,SIGNOFF PASS
signoff-1.4-record,mud,3a3c87a,ccd1990e6df45610b1e43dad90e4351907143596ca0551c68e1473e1e34493ee,SIGNOFF PASS
signoff-1.4-record-1250,mud_1250,3a3c87a,ccd1990e6df45610b1e43dad90e4351907143596ca0551c68e1473e1e34493ee,SIGNOFF PASS
signoff-1.4-release,mud,f45b510,ccd1990e6df45610b1e43dad90e4351907143596ca0551c68e1473e1e34493ee,SIGNOFF PASS
signoff-1.4-release-1250,mud_1250,f45b510,ccd1990e6df45610b1e43dad90e4351907143596ca0551c68e1473e1e34493ee,SIGNOFF PASS
release-1.4-clean,mud,f45b510,ccd1990e6df45610b1e43dad90e4351907143596ca0551c68e1473e1e34493ee,SIGNOFF PASS
release-1.4-clean-1250,mud_1250,f45b510,ccd1990e6df45610b1e43dad90e4351907143596ca0551c68e1473e1e34493ee,SIGNOFF PASS
signoff-1.5-record,mud_clip,42bfa3f,f65c344c3fc78e0962ee24a2894f6e2ca0611d06fe857298f775d420404acc09,SIGNOFF PASS
signoff-1.5-record-1250,mud_clip_1250,42bfa3f,f65c344c3fc78e0962ee24a2894f6e2ca0611d06fe857298f775d420404acc09,SIGNOFF PASS
signoff-1.5-release,mud_clip,6c3463a,f65c344c3fc78e0962ee24a2894f6e2ca0611d06fe857298f775d420404acc09,SIGNOFF PASS
signoff-1.5-release-1250,mud_clip_1250,6c3463a,f65c344c3fc78e0962ee24a2894f6e2ca0611d06fe857298f775d420404acc09,SIGNOFF PASS
release-1.5-clean-1.4,mud,6db7ed1,ccd1990e6df45610b1e43dad90e4351907143596ca0551c68e1473e1e34493ee,SIGNOFF PASS
release-1.5-clean-1.4-1250,mud_1250,6db7ed1,ccd1990e6df45610b1e43dad90e4351907143596ca0551c68e1473e1e34493ee,SIGNOFF PASS
release-1.5-clean,mud_clip,6db7ed1,f65c344c3fc78e0962ee24a2894f6e2ca0611d06fe857298f775d420404acc09,SIGNOFF PASS
release-1.5-clean-1250,mud_clip_1250,6db7ed1,f65c344c3fc78e0962ee24a2894f6e2ca0611d06fe857298f775d420404acc09,SIGNOFF PASS
release-2.0-record,mud,9666bbc,5c9d2f5f8b129299d53ebe1592993fd561b500900f7548c054b2f52885cfaea0,SIGNOFF PASS
release-2.0-record-1250,mud_1250,9666bbc,5c9d2f5f8b129299d53ebe1592993fd561b500900f7548c054b2f52885cfaea0,SIGNOFF PASS
release-2.0-release,mud,b2af92b,5c9d2f5f8b129299d53ebe1592993fd561b500900f7548c054b2f52885cfaea0,SIGNOFF PASS
release-2.0-release-1250,mud_1250,b2af92b,5c9d2f5f8b129299d53ebe1592993fd561b500900f7548c054b2f52885cfaea0,SIGNOFF PASS
release-2.0-clean,mud,b2af92b,5c9d2f5f8b129299d53ebe1592993fd561b500900f7548c054b2f52885cfaea0,SIGNOFF PASS
release-2.0-clean-1250,mud_1250,b2af92b,5c9d2f5f8b129299d53ebe1592993fd561b500900f7548c054b2f52885cfaea0,SIGNOFF PASS
release-2.1-record,mud,3ea4a2a,a81455717f00dc829fb401b1b1d762cd07aaa0dae79062991fd71bd8eb622f66,SIGNOFF PASS
release-2.1-record-1250,mud_1250,3ea4a2a,a81455717f00dc829fb401b1b1d762cd07aaa0dae79062991fd71bd8eb622f66,SIGNOFF PASS
release-2.1-release,mud,772bee5,a81455717f00dc829fb401b1b1d762cd07aaa0dae79062991fd71bd8eb622f66,SIGNOFF PASS
release-2.1-release-1250,mud_1250,772bee5,a81455717f00dc829fb401b1b1d762cd07aaa0dae79062991fd71bd8eb622f66,SIGNOFF PASS
release-2.1-clean,mud,772bee5,a81455717f00dc829fb401b1b1d762cd07aaa0dae79062991fd71bd8eb622f66,SIGNOFF PASS
release-2.1-clean-1250,mud_1250,772bee5,a81455717f00dc829fb401b1b1d762cd07aaa0dae79062991fd71bd8eb622f66,SIGNOFF PASS
release-2.2-record,mud,f435953,8121e0b198ad5dd6d5d9ae83ea1052c9ad8a352d534d030ad62751396aaa1020,SIGNOFF PASS
release-2.2-record-1250,mud_1250,f435953,8121e0b198ad5dd6d5d9ae83ea1052c9ad8a352d534d030ad62751396aaa1020,SIGNOFF PASS
release-2.2-release,mud,93e0c87,8121e0b198ad5dd6d5d9ae83ea1052c9ad8a352d534d030ad62751396aaa1020,SIGNOFF PASS
release-2.2-release-1250,mud_1250,93e0c87,8121e0b198ad5dd6d5d9ae83ea1052c9ad8a352d534d030ad62751396aaa1020,SIGNOFF PASS
release-2.2-clean,mud,93e0c87,8121e0b198ad5dd6d5d9ae83ea1052c9ad8a352d534d030ad62751396aaa1020,SIGNOFF PASS
release-2.2-clean-1250,mud_1250,93e0c87,8121e0b198ad5dd6d5d9ae83ea1052c9ad8a352d534d030ad62751396aaa1020,SIGNOFF PASS
